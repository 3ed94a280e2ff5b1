#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_log_warnings.py
# Fail on constraints that match nothing in flow logs
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

# OpenSTA reports a name in an SDC that matches no object as an STA-0xxx
# warning ending in "not found".
NOT_FOUND = re.compile(r"\[WARNING STA-0\d{3}\].*not found")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log_warnings.py LOG_DIR")
    logs = sorted(glob.glob(os.path.join(sys.argv[1], "*.log")))
    if not logs:
        sys.exit(f"check_log_warnings: FAIL no logs in {sys.argv[1]}")

    hits = []
    for path in logs:
        with open(path, errors="replace") as log:
            for number, line in enumerate(log, 1):
                if NOT_FOUND.search(line):
                    hits.append(f"{os.path.basename(path)}:{number}: {line.strip()}")

    for hit in hits:
        print(f"check_log_warnings: {hit}")
    if hits:
        sys.exit(f"check_log_warnings: FAIL {len(hits)} names match nothing in {len(logs)} logs")
    print(f"check_log_warnings: PASS {len(logs)} logs")


if __name__ == "__main__":
    main()
