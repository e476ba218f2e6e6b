# Doctored copies of a sign-off run's power figures for the own check cell_power (python3)
# usage: python3 tests/cases/power_report.py RUN_FOLDER OUT_DIR
# Each case is a folder with a changed report.json beside links to the run's power/instances.tsv
# and layout/final.odb, named for what it breaks.
import json
import os
import sys

run, out = sys.argv[1:3]


def total_item(report):
    return next(item for item in report["checks"]["power"]["items"] if item["name"] == "total")


def no_power(report):
    del report["figures"]["power_mw"]


def macro_plus_1mw(report):
    report["figures"]["macro_power_mw"] += 1.0


def power_failed(report):
    report["checks"]["power"]["status"] = "fail"


def corner_ff(report):
    total_item(report)["text"] = total_item(report)["text"].replace("corner TT", "corner FF")


def no_instances(report):
    pass


def unchanged(report):
    pass


for case in (unchanged, no_power, macro_plus_1mw, power_failed, corner_ff, no_instances):
    folder = os.path.join(out, case.__name__)
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    with open(os.path.join(run, "report.json")) as file:
        report = json.load(file)
    case(report)
    with open(os.path.join(folder, "report.json"), "w") as file:
        json.dump(report, file)
    links = ["layout/final.odb"] + ([] if case is no_instances else ["power/instances.tsv"])
    for link in links:
        target = os.path.join(folder, link)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(run, link)), target)
    print(f"power_report: {folder}")
