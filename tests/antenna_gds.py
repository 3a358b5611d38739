#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_gds.py: the GDS antenna check on its bad and good cases
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(HERE, "antenna_gds.drc")
sys.path.insert(0, os.path.join(HERE, "cases"))

import antenna_bad_gds as cases  # noqa: E402


def run_deck(gds, top, threads):
    command = ["klayout", "-b", "-r", DECK, "-rd", "input=" + gds, "-rd", "topcell=" + top,
               "-rd", "threads=%d" % threads]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    verdict = lines[-1] if lines and lines[-1].startswith("ANTENNA_GDS") else "no verdict"
    return result.returncode, verdict, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Run the GDS antenna check on its test cases")
    parser.add_argument("--folder", default="/var/cache/apapane-antenna/cases")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    subprocess.run([sys.executable, os.path.join(HERE, "cases", "antenna_bad_gds.py"), args.folder],
                   check=True)
    gds = os.path.join(args.folder, cases.TOP + ".gds")

    # GDS, top cell, exit code, verdict, lines the output must hold
    runs = []
    for name, (_, _, verdict, ratio, limit) in cases.CASES.items():
        if verdict == "PASS":
            runs.append((gds, name, 0, "ANTENNA_GDS PASS", []))
        else:
            lines = ["met3: 1 nets over the limit", "ratio %.2f limit %.2f" % (ratio, limit)]
            if name == "antenna_b_diode_on_met4":
                lines.append("met4: 0 nets over the limit")
            runs.append((gds, name, 1, "ANTENNA_GDS FAIL 1 nets", lines))
    failing = sum(1 for case in cases.CASES.values() if case[2] == "FAIL")
    runs.append((gds, cases.TOP, 1, "ANTENNA_GDS FAIL %d nets" % failing, []))

    # Inputs the check cannot judge
    runs.append((gds, cases.METAL_ONLY, 2, "ANTENNA_GDS ERROR diff is empty", []))
    runs.append((gds, "no_such_cell", 2, "ANTENNA_GDS ERROR", []))
    runs.append((os.path.join(args.folder, "missing.gds"), cases.TOP, 2, "ANTENNA_GDS ERROR", []))

    passed = failed = 0
    for path, top, code, verdict, lines in runs:
        returncode, printed, output = run_deck(path, top, args.threads)
        problems = []
        if returncode != code:
            problems.append("exit %d, expected %d" % (returncode, code))
        if not printed.startswith(verdict):
            problems.append("'%s', expected '%s'" % (printed, verdict))
        problems += ["no line '%s'" % line for line in lines if line not in output]
        label = "%s %s" % (os.path.basename(path), top)
        if problems:
            failed += 1
            print("FAIL %s: %s" % (label, "; ".join(problems)))
            print(output)
        else:
            passed += 1
            ratios = re.findall(r"ratio [\d.]+ limit [\d.]+", output)
            print("ok   %s: %s %s" % (label, printed, ", ".join(ratios)))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
