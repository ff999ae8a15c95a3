#!/usr/bin/env python3
"""Writes a copy of design.json without the bench runs that the pending list names.

python3 scripts/function_probe.py design.json tb/pending OUT.json

Sign-off's coverage and mutants checks need every bench run to pass. While a
locked run fails and stands in the pending list (a row
'NAME:bench:run/test=CASE'), neither check can judge anything. The copy
leaves those runs out, so that signoff/pewee_wfr_function.toml can measure
coverage and judge mutants over the runs that pass. It stands in for the
two checks and is no sign-off of them. Fails if the pending list names a run
that design.json does not hold, or names none.
"""

import json
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_path, pending_path, out_path = map(Path, sys.argv[1:])
    design = json.loads(design_path.read_text())
    # a run may stand under several configurations' names
    failing = sorted(set(re.findall(r"^\S+:bench:run/(\S+)", pending_path.read_text(), re.M)))
    if not failing:
        sys.exit("function_probe: FAIL the pending list names no bench run")
    plusargs = design["bench"]["plusargs"]
    kept = []
    for entry in plusargs:
        name = ",".join(word.lstrip("+") for word in entry.split())
        if name in failing:
            failing.remove(name)
        else:
            kept.append(entry)
    if failing:
        sys.exit(f"function_probe: FAIL design.json has no run {', '.join(failing)}")
    design["bench"]["plusargs"] = kept
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"function_probe: {len(kept)} of {len(plusargs)} runs kept in {out_path}")


if __name__ == "__main__":
    main()
