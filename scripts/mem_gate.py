#!/usr/bin/env python3
"""Start a large session only when the machine has the memory for it.

    mem_gate.py --need GB [--peak GB] [--hold S] [--lock FILE] [--log FILE] [--retries N] -- command ...

make signoff runs the top's sign-off beside flat timing sessions, the views'
read-back and the simulations. Twice the kernel killed the sign-off for
memory. Every session that goes through this gate

- starts only when MemAvailable, less what the sessions started through the
  gate in the last --hold seconds have still to take, is at least --need GB.
  A session is counted at --peak GB (default half of --need; the rest is
  room for the sign-off to grow) until it holds that much or --hold seconds
  have passed, after which MemAvailable shows what it uses. The gates share
  a lock and a list of their sessions beside it (FILE.sessions);
- runs with oom_score_adj 1000, so that if memory still runs out the kernel
  kills one of these sessions and not the sign-off, whose processes keep 0;
- is started again if the kernel killed it (SIGKILL), at most --retries times.

The exit status is the session's: a session that fails, or is killed more
often than --retries allows, fails; a session that waits longer than
--max-wait for its memory is not started, and the gate fails. Each session
adds a line to --log: its wait, attempts and exit.
"""

import argparse
import fcntl
import json
import os
import signal
import subprocess
import sys
import time


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def tree_rss_gb(root):
    """Resident memory of a process and all its descendants, or None if it has ended."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            pid = int(entry)
            children.setdefault(int(fields[1]), []).append(pid)
            rss[pid] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    if root not in rss:
        return None
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total / 1024 ** 3


def outstanding_gb(sessions, now):
    """What the listed sessions have still to take; ended ones are dropped from the list."""
    still = []
    owed = 0.0
    for session in sessions:
        rss = tree_rss_gb(session["pid"])
        if rss is None:
            continue
        still.append(session)
        if now - session["start"] < session["hold"]:
            owed += max(0.0, session["peak"] - rss)
    sessions[:] = still
    return owed


def lower_priority_for_kill():
    # Raising one's own oom_score_adj needs no privilege.
    try:
        with open("/proc/self/oom_score_adj", "w") as score:
            score.write("1000\n")
    except OSError as error:
        sys.stderr.write(f"mem_gate: oom_score_adj not set: {error}\n")


def log_line(path, text):
    if not path:
        return
    with open(path, "a") as log:
        fcntl.flock(log, fcntl.LOCK_EX)
        log.write(text + "\n")


def read_sessions(path):
    try:
        with open(path) as state:
            return json.load(state)
    except (OSError, ValueError):
        return []


def write_sessions(path, sessions):
    with open(path + ".part", "w") as state:
        json.dump(sessions, state)
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--need", type=float, required=True, help="GB of MemAvailable to start")
    parser.add_argument("--peak", type=float, help="GB the session takes (default: half of --need)")
    parser.add_argument("--hold", type=float, default=180,
                        help="seconds after a start during which the session's peak is counted")
    parser.add_argument("--lock", default=os.environ.get("MEM_GATE_LOCK", "build/signoff/mem_gate.lock"))
    parser.add_argument("--log", default=os.environ.get("MEM_GATE_LOG", ""))
    parser.add_argument("--retries", type=int, default=2)
    parser.add_argument("--max-wait", type=float, default=3 * 3600, help="seconds")
    parser.add_argument("--poll", type=float, default=10)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    peak = args.peak if args.peak is not None else args.need / 2
    name = " ".join(command)[:160]
    state_path = args.lock + ".sessions"

    os.makedirs(os.path.dirname(os.path.abspath(args.lock)), exist_ok=True)
    attempts = 0
    waited = 0.0
    while True:
        attempts += 1
        start_wait = time.time()
        while True:
            with open(args.lock, "a") as lock:
                fcntl.flock(lock, fcntl.LOCK_EX)
                now = time.time()
                sessions = read_sessions(state_path)
                owed = outstanding_gb(sessions, now)
                available = available_gb()
                free = available - owed
                if free >= args.need:
                    session = subprocess.Popen(command, preexec_fn=lower_priority_for_kill)
                    sessions.append({"pid": session.pid, "peak": peak, "hold": args.hold,
                                     "start": now, "name": name})
                    write_sessions(state_path, sessions)
                    break
                write_sessions(state_path, sessions)
            if time.time() - start_wait > args.max_wait:
                message = (f"mem_gate: FAIL: {free:.1f} GB free after {args.max_wait:.0f} s, "
                           f"{args.need:.1f} GB needed: {name}")
                sys.stderr.write(message + "\n")
                log_line(args.log, message)
                return 1
            time.sleep(args.poll)
        waited += time.time() - start_wait
        status = session.wait()
        killed = status == -signal.SIGKILL
        log_line(args.log, f"{time.strftime('%H:%M:%S')} waited {waited:.0f} s, attempt {attempts}, "
                           f"{available:.1f} GB available at start, {owed:.1f} GB of it owed to sessions starting, "
                           f"{'killed' if killed else f'exit {status}'}: {name}")
        if killed and attempts <= args.retries:
            sys.stderr.write(f"mem_gate: killed (attempt {attempts}), starting again: {name}\n")
            continue
        if status < 0:
            return 128 - status
        return status


if __name__ == "__main__":
    sys.exit(main())
