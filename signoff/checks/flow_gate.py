# -----------------------------------------------------------------------------
# flow_gate.py  Router violations and slack against the pending list
# -----------------------------------------------------------------------------
"""Usage: flow_gate.py LEVEL LOG_DIR PENDING [--stage STAGE]

Reads the layout flow's stage metrics of one level and fails where the last
stage reached shows global routing overflow (when that stage is grt), router
violations or negative setup or hold slack that the pending list does not
carry (rows LEVEL:routing and LEVEL:slack).
"""

import json
import re
import sys
from pathlib import Path

# Stage files in flow order, with the metric prefix each one writes
STAGES = [
    ("place", "3_5_place_dp.json", "detailedplace"),
    ("cts", "4_1_cts.json", "cts"),
    ("grt", "5_1_grt.json", "globalroute"),
    ("route", "5_2_route.json", "detailedroute"),
    ("final", "6_report.json", "finish"),
]


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def covered(keys, level, check):
    return any(key in (f"{level}:{check}", f"{level}:*") or key.startswith(f"{level}:{check}:")
               for key in keys)


def global_route_overflow(log):
    """Overflow of the last congestion report in a global routing log, or None"""
    total = None
    in_report = False
    for line in log.read_text(errors="replace").splitlines():
        if "Final congestion report" in line:
            in_report = True
        elif in_report and line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            total = int(match.group(3)) if match else None
            in_report = False
    return total


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    level, log_dir, pending = argv[1], Path(argv[2]), argv[3]
    wanted = argv[argv.index("--stage") + 1] if "--stage" in argv else "final"
    names = [name for name, _, _ in STAGES]
    if wanted not in names:
        print(f"CHECK {level}.flow stage_{wanted} known FAIL")
        return 1
    keys = pending_keys(pending) if Path(pending).exists() else set()

    # Every stage up to the wanted one must have left its metrics
    metrics = {}
    for name, file, prefix in STAGES[: names.index(wanted) + 1]:
        path = log_dir / file
        if not path.exists():
            print(f"CHECK {level}.flow missing_{file} present FAIL")
            return 1
        metrics[name] = (json.loads(path.read_text()), prefix)

    failed = False

    # Global routing overflow, where the flow stops before the detailed
    # router, whose violations count instead
    if wanted == "grt":
        log = log_dir / "5_1_grt.log"
        overflow = global_route_overflow(log) if log.exists() else None
        if overflow is None:
            print(f"CHECK {level}.global_route_overflow unread 0 FAIL")
            failed = True
        else:
            listed = overflow > 0 and covered(keys, level, "routing")
            verdict = "PASS" if overflow == 0 else ("LISTED" if listed else "FAIL")
            print(f"CHECK {level}.global_route_overflow {overflow} 0 {verdict}")
            failed |= verdict == "FAIL"

    # Router violations
    if "route" in metrics:
        data, prefix = metrics["route"]
        count = data.get(f"{prefix}__route__drc_errors")
        if count is None:
            print(f"CHECK {level}.router_violations unread 0 FAIL")
            failed = True
        else:
            listed = count > 0 and covered(keys, level, "routing")
            verdict = "PASS" if count == 0 else ("LISTED" if listed else "FAIL")
            print(f"CHECK {level}.router_violations {count} 0 {verdict}")
            failed |= verdict == "FAIL"

    # Slack of the last stage reached that times the design. The detailed
    # router reports none, so its stage is judged by global routing's.
    for kind in ("setup", "hold"):
        value = None
        for name in reversed(names[: names.index(wanted) + 1]):
            data, prefix = metrics[name]
            value = data.get(f"{prefix}__timing__{kind}__ws")
            if value is not None:
                break
        if value is None:
            print(f"CHECK {level}.{kind}_slack_ps unread 0 FAIL")
            failed = True
            continue
        listed = value < 0 and covered(keys, level, "slack")
        verdict = "PASS" if value >= 0 else ("LISTED" if listed else "FAIL")
        print(f"CHECK {level}.{kind}_slack_ps {value:.1f} 0 {verdict}")
        failed |= verdict == "FAIL"

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
