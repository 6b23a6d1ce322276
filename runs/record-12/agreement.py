"""Worst slack of the flow's final summary and ECO against the sign-off command's, per mode and corner."""
import json
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
tolerance = 1.0
figures = json.loads((build / "signoff/binner/report.json").read_text())["figures"]
line_form = re.compile(r"^(\S+)(?:\s+[A-Z]{2})?\s+setup WNS\s+(-?[\d.]+) ps TNS\s+-?[\d.]+ ps, hold WNS\s+(-?[\d.]+) ps")


def read_slacks(path, names):
    lines = path.read_text().splitlines()
    return [(float(m.group(2)), float(m.group(3))) for m in map(line_form.match, lines) if m and m.group(1) in names]


def eco_slacks(mode, corner):
    # the second pass's figures: after its routing if it changed anything, else before it
    path = build / f"flow/reports/eco/{mode}_{corner}_2_summary.txt"
    found = read_slacks(path, {corner})
    if not found:
        sys.exit(f"FAIL no slack line in {path}")
    return found[-1]


rows = []
failed = 0
for mode in ("func", "shift"):
    for corner, role in (("SS", "slow"), ("TT", None), ("FF", "fast")):
        path = build / f"flow/reports/final/timing_{mode}_{corner}.txt"
        final = read_slacks(path, {mode})
        if len(final) != 1:
            sys.exit(f"FAIL cannot read {path}")
        eco = eco_slacks(mode, role) if role else None
        for index, check in enumerate(("setup", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                sys.exit(f"FAIL no figure {key} in report.json")
            signoff = figures[key] * 1000
            flow = final[0][index]
            own = [flow] + ([eco[index]] if eco else [])
            worst = max(abs(value - signoff) for value in own)
            verdict = "PASS" if worst <= tolerance else "FAIL"
            failed += verdict == "FAIL"
            rows.append(f"{mode:5} {corner}  {check:5}  {signoff:8.1f}  {flow:8.1f}  "
                        + (f"{eco[index]:8.1f}" if eco else "     n/a") + f"  {worst:5.1f}  {verdict}")

print("# Written by runs/record-12/agreement.py: worst slack (ps) of sign-off, the final summary and the ECO's last session")
print("mode  corner check  sign-off     final       ECO  worst difference")
print("\n".join(rows))
print(f"{'FAIL' if failed else 'PASS'}: {failed} of {len(rows)} differ by more than {tolerance} ps")
sys.exit(1 if failed else 0)
