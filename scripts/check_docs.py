#!/usr/bin/env python3
"""Unit spelling in the project's documents.

    check_docs.py [FILE ...]

With no file, reads the README and every .rst file under doc/, runs/, scripts/, tb/,
tests/, eco/ and tools/, except the check's fault cases in tests/cases/doc_faults/. A figure must carry a known unit: a number followed by a
word that ends in a unit's letters but is not that unit (such as "1.06 6.6z" for
"1.06 GHz") is a fault, and so is a frequency whose prefix is not k, M or G.
"""
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDERS = ["doc", "runs", "scripts", "tb", "tests", "eco", "tools"]

# a figure, then a token that holds a digit and ends in z or Hz
GARBLED = re.compile(r"\b\d+(?:\.\d+)?\s+(?=\S*\d)\S*z\b")
FREQUENCY = re.compile(r"\b\d+(?:\.\d+)?\s*([A-Za-z0-9.]*)Hz\b")


def documents():
    files = [os.path.join(ROOT, "README.md")]
    for folder in FOLDERS:
        files += sorted(glob.glob(os.path.join(ROOT, folder, "**", "*.rst"), recursive=True))
    # the check's own fault cases
    return [path for path in files if "/tests/cases/doc_faults/" not in path]


def main():
    files = sys.argv[1:] or documents()
    faults = 0
    read = 0
    for path in files:
        try:
            with open(path, encoding="utf-8") as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            print(f"check_docs: can't read {path}: {error}")
            return 1
        read += 1
        for number, line in enumerate(lines, 1):
            for match in GARBLED.finditer(line):
                print(f"{os.path.relpath(path, ROOT)}:{number}: garbled unit in '{match.group(0)}'")
                faults += 1
            for match in FREQUENCY.finditer(line):
                if match.group(1) not in ("", "k", "M", "G"):
                    print(f"{os.path.relpath(path, ROOT)}:{number}: unknown frequency unit in '{match.group(0)}'")
                    faults += 1
    if read == 0:
        print("check_docs: no document read")
        return 1
    print(f"check_docs: {faults} unit faults in {read} documents (limit 0) {'PASS' if faults == 0 else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
