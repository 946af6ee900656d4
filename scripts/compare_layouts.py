#!/usr/bin/env python3
"""Layout digest comparison"""

import argparse
import hashlib
import sys
import tempfile
from pathlib import Path


# Read the digest list
# A short line or an empty list stops the comparison, since it would otherwise pass on nothing.
def read_digests(path):
    digests = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            raise SystemExit(f"compare_layouts: error: {path} line {number} is not a digest and a path: {line!r}")
        digests.append((words[0], words[1]))
    if not digests:
        raise SystemExit(f"compare_layouts: error: {path} lists no layout")
    return digests


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def compare(digests, build):
    failures = 0
    for expected, name in digests:
        path = Path(build) / name
        if not path.exists():
            print(f"compare_layouts: FAIL {name}: missing")
            failures += 1
            continue
        found = digest(path)
        if found == expected:
            print(f"compare_layouts: PASS {name}: {found}")
        else:
            print(f"compare_layouts: FAIL {name}: {found}, expected {expected}")
            failures += 1
    return failures


def test():
    """Compare a written pair of files with their digests, then a changed DEF and a missing GDS"""
    with tempfile.TemporaryDirectory() as folder:
        build = Path(folder)
        (build / "final").mkdir()
        (build / "final" / "block.def").write_text("DESIGN block ;\nEND DESIGN\n")
        (build / "final" / "block.gds").write_bytes(bytes(range(256)))
        digests = [(digest(build / name), name) for name in ("final/block.def", "final/block.gds")]
        outcomes = [("unchanged files", compare(digests, build) == 0)]
        with open(build / "final" / "block.def", "a") as handle:
            handle.write("# changed\n")
        outcomes.append(("changed DEF", compare(digests[:1], build) == 1))
        (build / "final" / "block.gds").unlink()
        outcomes.append(("missing GDS", compare(digests[1:], build) == 1))
    for label, right in outcomes:
        print(f"compare_layouts: test {label}: {'as it must' if right else 'FAIL, the wrong outcome'}")
    return all(right for _, right in outcomes)


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt layouts with the SHA-256 digests of a release run, "
                                     "listed as sha256sum writes them with paths under the build folder.")
    parser.add_argument("--digests", nargs="+", help="one or more digest lists")
    parser.add_argument("--build")
    parser.add_argument("--test", action="store_true", help="run the comparison on files of its own, changed and missing")
    arguments = parser.parse_args()
    if arguments.test:
        return 0 if test() else 1
    if not arguments.digests or not arguments.build:
        parser.error("--digests and --build are needed")
    digests = [entry for path in arguments.digests for entry in read_digests(path)]
    failures = compare(digests, arguments.build)
    print(f"compare_layouts: {len(digests) - failures} of {len(digests)} layouts equal the release run's")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
