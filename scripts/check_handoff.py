#!/usr/bin/env python3
"""Verdict on one level's hand-off SDC in one mode, against the project's constraints on the same layout"""

import argparse
import os
import re
import sys

TOLERANCE_PS = 1.0
STANDALONE_FAULTS = ("source ", "env(", "/opt/")


def figures(prefix):
    """{'setup': slack, 'hold': slack} from a session's PREFIX.txt, or why there is none, from its
    PREFIX.log."""
    path = prefix + ".txt"
    if not os.path.isfile(path):
        reason = "no figures"
        log = prefix + ".log"
        if os.path.isfile(log):
            with open(log) as source:
                errors = [line.strip() for line in source if re.match(r"^(Error|\[ERROR)", line)]
            if errors:
                reason += f" ({errors[0]})"
        else:
            reason += ", no log"
        return None, reason
    found = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            try:
                found[words[0]] = float(words[1])
            except (IndexError, ValueError):
                return None, f"unparsed line in {path}: {line.rstrip()}"
    if set(found) != {"setup", "hold"}:
        return None, f"{path} lacks setup or hold"
    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC that the sessions read")
    parser.add_argument("--figures", required=True, help="folder of the sessions' figures and logs")
    options = parser.parse_args()
    label = f"HANDOFF SDC {options.level} {options.mode}"

    faults = []
    if os.path.isfile(options.sdc):
        with open(options.sdc) as source:
            for number, line in enumerate(source, 1):
                if not line.startswith("#") and any(fault in line for fault in STANDALONE_FAULTS):
                    faults.append(f"line {number} does not stand alone: {line.strip()}")
                    break
    else:
        faults.append(f"no file {options.sdc}")

    sessions = {}
    for corner in ("SS", "FF"):
        for source_name in ("project", "handoff"):
            prefix = os.path.join(options.figures, f"{options.level}_{options.mode}_{corner}_{source_name}")
            found, reason = figures(prefix)
            if found is None:
                faults.append(f"{source_name} session at {corner}: {reason}")
            sessions[corner, source_name] = found

    # Judged: setup at SS and hold at FF. The other two are shown for the record.
    lines = []
    for kind, corner, judged in (("setup", "SS", True), ("hold", "FF", True), ("hold", "SS", False), ("setup", "FF", False)):
        project = sessions[corner, "project"]
        handoff = sessions[corner, "handoff"]
        if project is None or handoff is None:
            continue
        difference = handoff[kind] - project[kind]
        lines.append(f"{kind} at {corner} {handoff[kind]:.3f} ps, project {project[kind]:.3f} ps, "
                     f"difference {difference:+.3f} ps{'' if judged else ' (not judged)'}")
        if judged and abs(difference) > TOLERANCE_PS:
            faults.append(f"{kind} at {corner} differs by {difference:+.3f} ps")

    for line in lines:
        print(f"{label}: {line}")
    if faults:
        print(f"{label}: FAIL, {'; '.join(faults)}")
        sys.exit(1)
    print(f"{label}: PASS, within {TOLERANCE_PS:.0f} ps at SS setup and FF hold")


if __name__ == "__main__":
    main()
