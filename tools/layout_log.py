# ------------------------------------------------------------------------------
# layout_log.py    Hold buffers that a layout stage's log reports
# ------------------------------------------------------------------------------

import os
import re

HOLD_INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
HOLD_CLEAN    = re.compile(r"\[INFO RSZ-0033\] No hold violations found\.")
ROUTED        = re.compile(r"\[INFO RCX-0910\] Routed: .*")
ROUND_KEPT    = re.compile(r"\[INFO RCX-0911\] Round (\d+) kept: .*")
ROUND_UNDONE  = re.compile(r"\[INFO RCX-0912\] Round (\d+) undone: .*")


def read_stage_log(layout, stage):
    path = os.path.join(layout, f"{stage}.log")
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no stage log")

    inserted = 0
    undone = 0
    pending = 0
    in_rounds = False
    repaired = False
    finished = False
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            if "RSZ-0032" in line:
                found = HOLD_INSERTED.fullmatch(line)
                if not found:
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
                repaired = True
                if in_rounds:
                    pending += int(found.group(1))
                else:
                    inserted += int(found.group(1))
            elif "RSZ-0033" in line:
                if not HOLD_CLEAN.fullmatch(line):
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
                repaired = True
            elif "RCX-0910" in line:
                if not ROUTED.fullmatch(line):
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
                in_rounds = True
            elif "RCX-0911" in line or "RCX-0912" in line:
                kept = ROUND_KEPT.fullmatch(line)
                if not kept and not ROUND_UNDONE.fullmatch(line):
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
                if kept:
                    inserted += pending
                else:
                    undone += pending
                pending = 0
            elif re.fullmatch(rf"wrote \S*/{stage}\.def\b.*", line):
                finished = True

    if not finished:
        raise ValueError(f"{path}: the stage wrote no {stage}.def, so the log is cut short")
    if not repaired:
        raise ValueError(f"{path}: no hold repair reported")
    # Buffers of a repair round that the router neither kept nor undid
    # cannot be placed on either side, so they stop the summary.
    if pending:
        raise ValueError(f"{path}: {pending} hold buffers in a round that is neither kept nor undone")
    return {"inserted": inserted, "undone": undone}
