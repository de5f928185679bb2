#!/usr/bin/env python3
"""Start a large session only when the machine has the memory for it.

    mem_gate.py --need GB [--hold S] [--lock FILE] [--log FILE] [--retries N] -- command ...

make signoff runs the top's sign-off beside flat timing sessions, the views'
read-back and the simulations. Twice the kernel killed the sign-off for
memory. Every session that goes through this gate

- waits, one at a time under a lock, until MemAvailable is at least --need GB,
  then keeps the lock for --hold seconds (or until the session ends), so that
  the next session is judged after this one has read its design;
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--need", type=float, required=True, help="GB of MemAvailable to start")
    parser.add_argument("--hold", type=float, default=180, help="seconds the lock is kept after a start")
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
    name = " ".join(command)[:160]

    os.makedirs(os.path.dirname(os.path.abspath(args.lock)), exist_ok=True)
    attempts = 0
    waited = 0.0
    while True:
        attempts += 1
        with open(args.lock, "a") as lock:
            start_wait = time.time()
            fcntl.flock(lock, fcntl.LOCK_EX)
            while available_gb() < args.need:
                if time.time() - start_wait > args.max_wait:
                    message = (f"mem_gate: FAIL: {available_gb():.1f} GB available after "
                               f"{args.max_wait:.0f} s, {args.need:.1f} GB needed: {name}")
                    sys.stderr.write(message + "\n")
                    log_line(args.log, message)
                    return 1
                time.sleep(args.poll)
            waited += time.time() - start_wait
            free_at_start = available_gb()
            session = subprocess.Popen(command, preexec_fn=lower_priority_for_kill)
            try:
                session.wait(timeout=args.hold)
            except subprocess.TimeoutExpired:
                pass
        status = session.wait()
        killed = status == -signal.SIGKILL
        log_line(args.log, f"{time.strftime('%H:%M:%S')} waited {waited:.0f} s, attempt {attempts}, "
                           f"{free_at_start:.1f} GB free at start, "
                           f"{'killed' if killed else f'exit {status}'}: {name}")
        if killed and attempts <= args.retries:
            sys.stderr.write(f"mem_gate: killed (attempt {attempts}), starting again: {name}\n")
            continue
        if status < 0:
            return 128 - status
        return status


if __name__ == "__main__":
    sys.exit(main())
