"""Worst slacks of the bare sta sessions against a sign-off run's figures (1 ps at most apart).

The sign-off run is its report.json, or its folder while the run is still going: the timing
step's sta.tsv then holds the worst slacks of each mode and corner.
"""
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PS = 1.0
CORNERS = {"slow": "SS", "fast": "FF"}


def main():
    out = Path(sys.argv[1])
    report = Path(sys.argv[2]) if len(sys.argv) > 2 and sys.argv[2] else None
    if report and report.is_dir() and (report / "report.json").is_file():
        report = report / "report.json"
    figures = {}
    if report and report.is_file():
        figures = json.loads(report.read_text())["figures"]
    elif report and report.is_dir():
        for table in report.glob("timing/*/*/sta.tsv"):
            mode, code = table.parent.parent.name, table.parent.name
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "worst":
                    kind = {"max": "setup", "min": "hold"}[fields[1]]
                    figures[f"{kind}_slack_{mode}_{code}_ns"] = float(fields[2])

    rows = []
    faults = []
    findings = {}
    for mode in ("func", "shift"):
        for corner, code in CORNERS.items():
            result = out / "check" / f"{mode}_{corner}.txt"
            found = re.search(r"setup (\S+) ps hold (\S+) ps", result.read_text()) if result.is_file() else None
            if not found:
                faults.append(f"no result for {mode} {code}")
                continue
            lines = re.search(r"check_setup (\d+) lines", result.read_text())
            findings[f"{mode} {code}"] = int(lines.group(1)) if lines else None
            for kind, value in zip(("setup", "hold"), found.groups()):
                reference = figures.get(f"{kind}_slack_{mode}_{code}_ns")
                standalone = float(value)
                if reference is None:
                    faults.append(f"no sign-off figure {kind} {mode} {code}")
                    rows.append([mode, code, kind, f"{standalone:.2f}", "-", "-"])
                    continue
                difference = standalone - reference * 1000.0
                rows.append([mode, code, kind, f"{standalone:.2f}", f"{reference * 1000.0:.2f}", f"{difference:+.2f}"])
                if abs(difference) > LIMIT_PS:
                    faults.append(f"{kind} {mode} {code} {difference:+.2f} ps")

    with open(out / "sdc_check.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["mode", "corner", "check", "standalone_ps", "signoff_ps", "difference_ps"])
        writer.writerows(rows)

    worst = max((abs(float(row[5])) for row in rows if row[5] != "-"), default=float("nan"))
    source = report if figures else "no sign-off report"
    verdict = "FAIL" if faults else "PASS"
    detail = f"; {', '.join(faults)}" if faults else ""
    setup_lines = ", ".join(f"{key} {value}" for key, value in findings.items())
    print(f"HANDOFF sdc_check: {verdict} worst difference {worst:.2f} ps of {LIMIT_PS} ps against {source}; "
          f"check_setup lines {setup_lines}{detail}")


if __name__ == "__main__":
    main()
