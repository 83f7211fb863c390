"""Reads the verdict of each sign-off folder's report.json and fails unless every one is PASS.

signoff run exits 0 on SIGNOFF OPEN, so make signoff reads the verdicts with this script.
A missing or unreadable report, or one without a verdict, fails.
"""
import json
import os
import sys


def verdict(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    value = report.get("verdict") if isinstance(report, dict) else None
    if not isinstance(value, str):
        return None, f"{path}: no verdict"
    return value, f"{report.get('name', folder)}: {value}"


def main(folders):
    if not folders:
        print("signoff_verdicts FAIL: no sign-off folder given")
        return 1
    failed = 0
    for folder in folders:
        value, text = verdict(folder)
        if value != "PASS":
            failed += 1
        print(f"signoff_verdicts {'PASS' if value == 'PASS' else 'FAIL'}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
