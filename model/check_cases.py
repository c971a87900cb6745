# Regenerate the code table and the cases and compare them with the repository

import argparse
import os
import sys
import tempfile

import generate_cases
import ldpc_code

SKIPPED = {"README.rst"}


def files_under(folder):
    found = set()
    for directory, _, names in os.walk(folder):
        for name in names:
            if name not in SKIPPED:
                found.add(os.path.relpath(os.path.join(directory, name), folder))
    return found


def first_difference(expected, actual):
    with open(expected, "rb") as handle:
        expected_lines = handle.read().split(b"\n")
    with open(actual, "rb") as handle:
        actual_lines = handle.read().split(b"\n")
    for number, (want, have) in enumerate(zip(expected_lines, actual_lines), 1):
        if want != have:
            return f"line {number}: {have.decode(errors='replace')!r}, " \
                   f"regenerated {want.decode(errors='replace')!r}"
    return f"{len(actual_lines)} lines, regenerated {len(expected_lines)}"


def compare(expected, actual, label):
    with open(expected, "rb") as handle:
        want = handle.read()
    with open(actual, "rb") as handle:
        have = handle.read()
    if want == have:
        return []
    return [f"{label} differs, {first_difference(expected, actual)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=generate_cases.CASES)
    parser.add_argument("--table", default=ldpc_code.TABLE_PATH)
    arguments = parser.parse_args()
    problems = []

    if not ldpc_code.check_girth():
        problems.append("code has short cycles")

    with tempfile.TemporaryDirectory(prefix="jaufen_cases_") as scratch:
        table = os.path.join(scratch, "code_table.sv")
        ldpc_code.write_table(table)
        if os.path.isfile(arguments.table):
            problems += compare(table, arguments.table, arguments.table)
        else:
            problems.append(f"{arguments.table} is missing")

        cases = os.path.join(scratch, "cases")
        generate_cases.generate(cases)
        regenerated = files_under(cases)
        present = files_under(arguments.cases) if os.path.isdir(arguments.cases) else set()
        for name in sorted(regenerated - present):
            problems.append(f"{name} is missing")
        for name in sorted(present - regenerated):
            problems.append(f"{name} is not generated")
        for name in sorted(regenerated & present):
            problems += compare(os.path.join(cases, name),
                                os.path.join(arguments.cases, name), name)
        count = len(regenerated)

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS code table and {count} case files match the model "
          f"(Python {sys.version.split()[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
