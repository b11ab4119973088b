#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CASES = [
    ("kill", "kill", "cycles with kill (ev_abort of an admitted event)"),
    ("kill_word", "kill+word", "kill while word_valid takes a data word into the CRC"),
    ("kill_sp1", "kill+SP1", "kill while sp1_go takes SP1 into the CRC"),
    ("clear_word", "clear+word", "clear while word_valid"),
    ("clear_sp1", "clear+SP1", "clear while sp1_go"),
    ("first_after_sp1", "first>SP1", "s1_first in the cycle after sp1_go"),
    ("word_before_sp1", "word<SP1", "word_valid while sp1_pending: a link's first word ahead of the last SP1"),
    ("spill_flush", "spill+flush", "flush_pending: a last channel that fills a word and spills"),
    ("parity_change", "parity", "CRC updates whose crc_select differs from the update before"),
    ("truncated", "truncated", "events admitted truncated to headers"),
    ("link_reset", "LINK_RST", "LINK_RST hold starting with an event in the packer"),
    ("core_reset", "CORE_RST", "CORE_RST clear starting with an event in the packer"),
    ("reset", "rst_n", "rst_n asserted with an event in the packer"),
]


def file_list(arguments, out):
    with open(arguments.design) as stream:
        design = json.load(stream)
    rtl = Path(arguments.rtl)
    sources = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = str(rtl / path[len("rtl/"):])
        sources.append(str(Path(path).resolve()))
    files = [str(Path(path).resolve()) for path in arguments.models] + sources
    files += [str(Path(arguments.release).resolve()), str(Path(arguments.checker).resolve())]
    files += [str(Path(path).resolve()) for path in design["bench"]["files"]]
    for path in files:
        if not Path(path).is_file():
            raise OSError(f"{path} is missing")
    (out / "files.f").write_text("\n".join(files) + "\n")
    return design["bench"]["top"], design["bench"]["plusargs"]


def simulate(arguments, out, top, plusargs, period, seed):
    test = re.search(r"\+test=(\w+)", plusargs)
    test = test.group(1) if test else plusargs.replace(" ", "")
    name = f"{test}_{period}_{seed}"
    words = f"{plusargs} +seed={seed} +period_ns={period}"
    command = arguments.simulate.format(files=(out / "files.f").resolve(), top=top, plusargs=words)
    start = time.monotonic()
    try:
        run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=arguments.timeout)
        log, errors, status = run.stdout, run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        log, errors, status = "", "", None
    seconds = time.monotonic() - start
    (out / "logs" / f"{name}.log").write_text(log + errors)
    result = {"name": name, "test": test, "period": period, "seed": seed, "seconds": seconds}
    result["problems"] = judge(result, log, status)
    if status != 0 or "cases" not in result:
        result["problems"] += errors.splitlines()[-3:]
    return result


def judge(result, log, status):
    problems = []
    if status is None:
        return ["timed out"]
    lines = log.splitlines()
    compare = re.search(r"^PACKER COMPARE writes (\d+) unknown (\d+) mismatches (\d+)$", log, re.M)
    cases = re.search(r"^PACKER CASES (.*)$", log, re.M)
    if not compare or not cases:
        problems.append(f"no comparison summary (exit {status})")
        return problems + lines[-5:]
    result["writes"] = int(compare.group(1))
    result["unknown"] = int(compare.group(2))
    result["mismatches"] = int(compare.group(3))
    fields = cases.group(1).split()
    result["cases"] = {key: int(value) for key, value in zip(fields[0::2], fields[1::2]) if value.isdigit()}
    missing = [key for key, *_ in CASES if key not in result["cases"]]
    if missing:
        problems.append(f"case counts missing: {' '.join(missing)}")
    first = next((line for line in lines if line.startswith("PACKER MISMATCH")), None)
    if result["mismatches"]:
        problems.append(first or f"{result['mismatches']} mismatches")
    if result["writes"] == 0:
        problems.append("no bank write compared")
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"the bench did not pass: {' '.join(verdicts) or 'no verdict'}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ of design.json")
    parser.add_argument("--release", required=True, help="release 2.0's packer, renamed")
    parser.add_argument("--checker", default="tests/packer_compare.sv")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulator")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--periods", nargs="+", default=["9.98", "9.072"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    try:
        top, run_list = file_list(arguments, out)
    except (OSError, ValueError, KeyError) as error:
        print(f"PACKER COMPARE ERROR: {error}")
        return 2

    start = time.monotonic()
    runs = [(plusargs, period, seed) for period in arguments.periods for seed in arguments.seeds
            for plusargs in run_list]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, out, top, *run), runs))
    elapsed = time.monotonic() - start

    header = ["run", "period", "seed", "writes", "unknown", "mismatches"] + [title for _, title, _ in CASES] + ["s"]
    rows = []
    for result in results:
        counts = result.get("cases", {})
        figures = [str(result.get(key, "-")) for key in ("writes", "unknown", "mismatches")]
        figures += [str(counts.get(key, "-")) for key, *_ in CASES]
        rows.append([result["test"], result["period"], str(result["seed"])] + figures + [f"{result['seconds']:.0f}"])
    totals = ["total", "", ""] + [str(sum(result.get(key, 0) for result in results))
                                  for key in ("writes", "unknown", "mismatches")]
    totals += [str(sum(result.get("cases", {}).get(key, 0) for result in results)) for key, *_ in CASES] + [""]
    widths = [max(len(row[column]) for row in [header, totals] + rows) for column in range(len(header))]
    table = [header] + rows + [totals]
    with open(out / "summary.tsv", "w") as stream:
        for row in table:
            stream.write("\t".join(row) + "\n")
    for row in table:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))

    print(f"{'unknown':<12}bank writes compared with an unknown address or data bit")
    for _, title, meaning in CASES:
        print(f"{title:<12}{meaning}")

    failed = [result for result in results if result["problems"]]
    for result in failed:
        for problem in result["problems"]:
            print(f"{result['name']}: {problem}")
    print(f"{len(results)} runs in {elapsed:.0f} s on {arguments.jobs} threads")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("PACKER COMPARE FAIL" if failed else "PACKER COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
