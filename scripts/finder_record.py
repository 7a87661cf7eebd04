#!/usr/bin/env python3
#==============================================================================
# finder_record.py : repeated runs of the changed-register finder
#==============================================================================
"""Run the changed-register finder repeatedly and tabulate its lists.

Each input is run a number of times at each thread count, as given and
with one planted register whose data input is inverted. A set passes when
all its runs give one list, equal to the expected one; a planted input may
also fail every time, but never give the list without its planted point.
"""
import argparse
import concurrent.futures
import hashlib
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def read_lines(path):
    if path == "-":
        return []
    return [line for line in open(path).read().splitlines() if line]


def plant(netlist, register, output):
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "plant_register.py"),
                    "--netlist", netlist, "--register", register, "--output", output],
                   check=True, stdout=subprocess.DEVNULL)


def one_run(command, threads_env, threads, golden, candidate, work, points):
    environment = dict(os.environ, **{threads_env: str(threads)})
    start = time.time()
    result = subprocess.run(shlex.split(command) + [work, golden, candidate, points],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.time() - start
    shutil.rmtree(work, ignore_errors=True)
    if result.returncode != 0 or not os.path.exists(points):
        last = result.stdout.strip().splitlines()[-1:] or ["no output"]
        return ("fail", last[0], seconds)
    listed = read_lines(points)
    return ("list", tuple(listed), seconds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the finder's command line")
    parser.add_argument("--threads-env", required=True, help="environment variable of the finder's thread count")
    parser.add_argument("--input", nargs=4, action="append", required=True,
                        metavar=("NAME", "GOLDEN", "CANDIDATE", "EXPECTED"),
                        help="EXPECTED is a points file, or - for none")
    parser.add_argument("--planted", required=True, help="file naming the planted register")
    parser.add_argument("--runs", type=int, default=10)
    parser.add_argument("--threads", type=int, nargs="+", default=[1, 4, 8])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    register = read_lines(args.planted)[0]
    os.makedirs(args.work, exist_ok=True)

    # Inputs, each also with its planted register
    sets = []
    for name, golden, candidate, expected in args.input:
        listed = read_lines(expected)
        planted = os.path.join(args.work, f"{name}_planted.v")
        plant(candidate, register, planted)
        sets.append((name, golden, candidate, tuple(listed), False))
        sets.append((name + " planted", golden, planted, tuple(sorted(listed + [register + ":data"])), True))

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, (name, golden, candidate, expected, planted) in enumerate(sets):
            for threads in args.threads:
                for run in range(args.runs):
                    tag = f"s{number}_t{threads}_r{run}"
                    work = os.path.join(args.work, tag)
                    points = os.path.join(args.work, tag + ".txt")
                    future = pool.submit(one_run, args.run, args.threads_env, threads, golden, candidate, work, points)
                    jobs[future] = (number, threads)
        results = {}
        for future in concurrent.futures.as_completed(jobs):
            results.setdefault(jobs[future], []).append(future.result())

    # One row a set and thread count
    rows = []
    failed = False
    for number, (name, golden, candidate, expected, planted) in enumerate(sets):
        for threads in args.threads:
            outcomes = results[(number, threads)]
            kinds = {(kind, value) for kind, value, _ in outcomes}
            seconds = max(seconds for _, _, seconds in outcomes)
            if len(kinds) == 1 and ("list", expected) in kinds:
                verdict = "pass"
                answer = f"{len(expected)} points"
            elif planted and all(kind == "fail" for kind, _ in kinds):
                verdict = "pass"
                answer = "failure"
            else:
                verdict = "FAIL"
                failed = True
                answer = "; ".join(sorted(f"{len(value)} points" if kind == "list" else value[:60]
                                          for kind, value in kinds))
            digest = hashlib.sha256("".join(expected).encode()).hexdigest()[:8]
            rows.append((name, str(threads), str(len(outcomes)), str(len(kinds)), answer,
                         digest if verdict == "pass" and answer != "failure" else "..",
                         f"{seconds:.0f}", verdict))

    header = ("Input", "Threads", "Runs", "Lists", "Answer", "List sum", "Longest s", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("finder-record: FAIL" if failed else "finder-record: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
