#!/usr/bin/env python3
"""Memory in use on the machine, sampled while a long run goes on."""
import argparse
import sys
import time


def used_gib():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        sys.exit("memory_log: /proc/meminfo has no MemTotal or MemAvailable")
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1048576


def summary(path):
    samples = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"memory_log: {error}")
    with handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"memory_log: unread line in {path}: {line.strip()}")
            samples.append((int(parts[0]), float(parts[1])))
    if not samples:
        sys.exit(f"memory_log: no samples in {path}")
    peak_time, peak = max(samples, key=lambda sample: sample[1])
    offset = peak_time - samples[0][0]
    print(f"memory in use: peak {peak:.1f} GiB at {offset // 3600} h {offset % 3600 // 60:02d} min, "
          f"{len(samples)} samples")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path")
    parser.add_argument("interval", nargs="?", type=int, default=30)
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    if args.summary:
        summary(args.path)
        return
    while True:
        with open(args.path, "a") as handle:
            handle.write(f"{int(time.time())} {used_gib():.2f}\n")
        time.sleep(args.interval)


if __name__ == "__main__":
    main()
