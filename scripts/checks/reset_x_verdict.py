#!/usr/bin/env python3
# =============================================================================
# reset_x_verdict.py : verdict over the reset runs of one design
# =============================================================================
"""Judge the logs of the reset runs of one design.

Each run must exit with status 0 and print RESET X PASS. The runs start
from different states, so after the reset they must also agree on every
checked output, which their digests show.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="name of the design in the verdict")
    parser.add_argument("logs", nargs="+", help="one log per start state")
    arguments = parser.parse_args()

    faults = []
    digests = {}
    for log in arguments.logs:
        path = pathlib.Path(log)
        start = path.stem.split(".")[-1]
        text = path.read_text(errors="replace") if path.is_file() else ""

        status = re.search(r"^exit (\d+)$", text, re.M)
        summary = re.search(r"^reset_x: (.*)$", text, re.M)
        digest = re.search(r"^reset_x digest (\S+ \S+)$", text, re.M)
        errors = re.findall(r"^ERROR: .*$", text, re.M)

        print(f"  {arguments.design} from {start}: "
              f"{summary.group(1) if summary else 'no summary'}, "
              f"digest {digest.group(1) if digest else 'none'}")
        for error in errors[:5]:
            print(f"    {error}")

        if not summary:
            faults.append(f"the run from {start} did not reach its verdict ({log})")
        elif not re.search(r"^RESET X PASS$", text, re.M):
            faults.append(f"the run from {start} found unknown outputs ({log})")
        elif not status or status.group(1) != "0":
            faults.append(f"the run from {start} ended with an error ({log})")
        if digest:
            digests[start] = digest.group(1)
        else:
            faults.append(f"the run from {start} gave no digest ({log})")

    if len(set(digests.values())) > 1:
        faults.append("the outputs after the reset depend on the start state")

    if faults:
        print(f"FAIL reset_x {arguments.design}: " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS reset_x {arguments.design}: {len(arguments.logs)} start states, "
          "no unknown control output after the reset, the same outputs from each")


if __name__ == "__main__":
    main()
