#!/usr/bin/env python3
# Seed sweep of testbench runs in the compiled simulator, outside CI

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def verdict(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if lines and lines[-1].strip() == "BENCH PASS" and not failures:
        return "pass", ""
    first = failures[0] if failures else (lines[-1] if lines else "no output")
    return "FAIL", first.strip()


def run_one(bench, test, seed, period, timeout, log_dir):
    args = [bench, f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(args, capture_output=True, text=True, timeout=timeout)
        log = result.stdout + result.stderr
        status, first = verdict(log)
        if status == "pass" and result.returncode != 0:
            status, first = "FAIL", f"exit code {result.returncode}"
    except subprocess.TimeoutExpired as error:
        log = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status, first = "FAIL", f"timed out after {timeout} s"
    seconds = time.monotonic() - start
    if status != "pass":
        with open(os.path.join(log_dir, f"{test}_{seed}_{period}.log"), "w") as file:
            file.write(log)
    return seed, status, seconds, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="compiled testbench")
    parser.add_argument("--test", required=True)
    parser.add_argument("--seeds", required=True, help="first-last")
    parser.add_argument("--period", required=True, help="clk_core period in ns, as +period_ns")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    first, last = (int(value) for value in args.seeds.split("-"))
    if last < first:
        sys.exit(f"seeds {args.seeds}: the last is below the first")
    if not os.access(args.bench, os.X_OK):
        sys.exit(f"{args.bench} is not an executable testbench")
    log_dir = os.path.join(args.out, "failed")
    os.makedirs(log_dir, exist_ok=True)

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.bench, args.test, seed, args.period, args.timeout, log_dir)
                for seed in range(first, last + 1)]
        for job in concurrent.futures.as_completed(jobs):
            rows.append(job.result())
    rows.sort()

    table = os.path.join(args.out, f"{args.test}_{args.period}_{first}-{last}.tsv")
    with open(table, "w") as file:
        file.write("seed\tverdict\tseconds\tfirst failing line\n")
        for seed, status, seconds, line in rows:
            file.write(f"{seed}\t{status}\t{seconds:.1f}\t{line}\n")

    failed = [row for row in rows if row[1] != "pass"]
    slowest = max(row[2] for row in rows)
    print(f"sweep: {args.test} at {args.period} ns, seeds {first} to {last}: {len(rows) - len(failed)} passed, "
          f"{len(failed)} failed, slowest {slowest:.1f} s ({table})")
    for seed, status, seconds, line in failed:
        print(f"  seed {seed}: {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
