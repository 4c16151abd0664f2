#!/usr/bin/env python3
"""Fails when the committed test cases differ from what the generator and the model write now."""

import argparse
import difflib
import os
import sys
import tempfile

import make_cases
import wiu_model as wm


def first_difference(expected, found):
    for line in difflib.unified_diff(expected.splitlines(), found.splitlines(), "generated", "committed", n=0):
        if line.startswith(("-", "+")) and not line.startswith(("---", "+++")):
            return line
    return "(line endings or trailing text)"


def main():
    parser = argparse.ArgumentParser(description="Regenerate the test cases and compare them with a folder.")
    parser.add_argument("--cases", default=make_cases.DEFAULT_OUTPUT, help="folder to check (default tests/cases)")
    arguments = parser.parse_args()

    failures = []
    with tempfile.TemporaryDirectory(prefix="wiu_cases_") as scratch:
        try:
            names = make_cases.generate(scratch)
        except wm.CaseError as error:
            print("FAIL generator: %s" % error)
            return 1

        for name in names:
            committed = os.path.join(arguments.cases, name)
            if not os.path.isfile(committed):
                failures.append("%s: missing" % name)
                continue
            with open(os.path.join(scratch, name)) as handle:
                expected = handle.read()
            with open(committed) as handle:
                found = handle.read()
            if found != expected:
                failures.append("%s: differs, first at %s" % (name, first_difference(expected, found)))

        # The committed case files must also parse and give their committed expected files.
        for name in names:
            if not name.endswith(".case") or not os.path.isfile(os.path.join(arguments.cases, name)):
                continue
            stem = name[:-len(".case")]
            try:
                warps = wm.run_case(wm.parse_case(os.path.join(arguments.cases, name)))
            except wm.CaseError as error:
                failures.append("%s: %s" % (name, error))
                continue
            text = wm.expect_text(warps, "%s with model/wiu_model.py" % make_cases.GENERATOR)
            expect = os.path.join(arguments.cases, stem + ".expect")
            if os.path.isfile(expect):
                with open(expect) as handle:
                    if handle.read() != text:
                        failures.append("%s.expect: does not match the model's run of %s" % (stem, name))

        known = set(names)
        for name in sorted(os.listdir(arguments.cases)):
            if name.endswith((".case", ".expect")) and name not in known:
                failures.append("%s: no generator writes this file" % name)

    for failure in failures:
        print("FAIL %s" % failure)
    print("%d files checked in %s, %d failures" % (len(names), arguments.cases, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
