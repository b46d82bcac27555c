#!/usr/bin/env python3
"""Run pytest over tests/ and every short testbench under tb/.

A testbench is a folder tb/<name>/ with a run.sh, which bash starts in that
folder with TB_MODE, REPO and BUILD_DIR (build/tb/<name>) set. It passes when it
exits with status 0. Skipped tests and a run without any test count as failures.
"""

import argparse
import os
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cpus import usable_cpus

REPO = Path(__file__).resolve().parent.parent


def find_testbenches(only):
    benches = sorted(path.parent for path in (REPO / "tb").glob("*/run.sh"))
    if only:
        wanted = set(only)
        unknown = wanted - {bench.name for bench in benches}
        if unknown:
            raise SystemExit(f"run_tests: no testbench named {', '.join(sorted(unknown))}")
        benches = [bench for bench in benches if bench.name in wanted]
    return benches


def run_testbench(bench, mode, timeout, build, build_jobs, stop):
    log = build / f"{bench.name}.log"
    if stop.is_set():
        log.write_text("not run: an earlier testbench failed and TEST_FAIL_FAST is set\n")
        return bench.name, "FAIL (not run)", 0.0, log
    work = REPO / "build" / "tb" / bench.name
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TB_MODE=mode, REPO=str(REPO), BUILD_DIR=str(work),
               BUILD_JOBS=str(build_jobs))
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run(["bash", "run.sh"], cwd=bench, env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout, check=False)
            status = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"FAIL (timeout after {timeout} s)"
    if status != "PASS" and os.environ.get("TEST_FAIL_FAST"):
        stop.set()
    return bench.name, status, time.monotonic() - start, log


def run_pytest(build, keyword):
    report = build / "pytest.xml"
    report.unlink(missing_ok=True)
    command = [sys.executable, "-m", "pytest", "-q", "-rfEs", "tests", "--durations=5",
               f"--junitxml={report}", "-p", "no:cacheprovider"]
    if keyword:
        command += ["-k", keyword]
    path = os.pathsep.join(filter(None, [str(REPO / "model"), os.environ.get("PYTHONPATH")]))
    # The model needs no BLAS threads, and a pool per process oversubscribes
    # the machine when several test runs go side by side.
    env = dict(os.environ, PYTHONPATH=path, OPENBLAS_NUM_THREADS="1", OMP_NUM_THREADS="1")
    # With CI or BUILD_NUMBER set, pytest writes the full difference of every
    # failed assertion, and the planted bad inputs of the model tests fail on
    # lists of thousands of beats, whose difference alone takes many minutes.
    env.pop("CI", None)
    env.pop("BUILD_NUMBER", None)
    result = subprocess.run(command, cwd=REPO, env=env, check=False)

    # exit 5 is pytest's "no tests collected"
    if result.returncode == 5:
        return 0, 0, 0
    if not report.is_file():
        print(f"run_tests: pytest ended with status {result.returncode} and wrote no report")
        return 0, 1, 0
    suite = ElementTree.parse(report).getroot()
    if suite.tag == "testsuites":
        suite = suite[0]
    total = int(suite.get("tests", 0))
    failed = int(suite.get("failures", 0)) + int(suite.get("errors", 0))
    skipped = int(suite.get("skipped", 0))
    if result.returncode not in (0, 1) and failed == 0:
        print(f"run_tests: pytest ended with status {result.returncode}")
        failed = 1
    return total - failed - skipped, failed, skipped


def main():
    parser = argparse.ArgumentParser(description="Run the unit tests and short testbenches.")
    parser.add_argument("--only", action="append", default=[],
                        help="run only this testbench (repeatable), and no pytest")
    parser.add_argument("-k", dest="keyword", help="pytest keyword expression")
    parser.add_argument("--mode", default="short", choices=("short", "full"))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("TB_TIMEOUT", 1800)),
                        help="seconds allowed for one testbench")
    parser.add_argument("--jobs", type=int, default=usable_cpus())
    args = parser.parse_args()

    build = REPO / "build" / "test"
    build.mkdir(parents=True, exist_ok=True)

    passed = failed = skipped = 0
    if not args.only:
        passed, failed, skipped = run_pytest(build, args.keyword)

    # each bench's Verilator build gets its share of the processors
    benches = find_testbenches(args.only)
    workers = max(1, min(args.jobs, len(benches)))
    build_jobs = max(1, usable_cpus() // workers)
    stop = threading.Event()
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda bench: run_testbench(bench, args.mode, args.timeout, build,
                                                            build_jobs, stop),
                                benches))
    for name, status, seconds, log in results:
        print(f"testbench {name:24s} {status:28s} {seconds:7.1f} s  {log.relative_to(REPO)}")
        if status == "PASS":
            passed += 1
        else:
            failed += 1

    if skipped:
        print(f"run_tests: {skipped} skipped tests count as failed, since a check that cannot run fails")
    if passed + failed + skipped == 0:
        print("run_tests: no test was found under tests/ or tb/*/run.sh")
    closing = f"{passed} passed, {failed} failed"
    if skipped:
        closing += f", {skipped} skipped"
    print(closing)
    return 0 if failed == 0 and skipped == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
