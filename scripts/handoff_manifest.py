#!/usr/bin/env python3
"""Write the manifest of a hand-off folder from the list of where its files came from."""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

FIELDS = ["file", "bytes", "sha256", "source", "made_by", "commit", "signoff"]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout(path):
    """Commit of the checkout that holds path, marked when its tree has changes."""
    def git(*args):
        result = subprocess.run(["git", "--no-optional-locks", "-C", path, *args], capture_output=True, text=True)
        if result.returncode != 0:
            raise ManifestError(f"git {' '.join(args)} in {path}: {result.stderr.strip()}")
        return result.stdout.strip()
    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    return commit + ("-dirty" if dirty else "")


def read_sources(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("copy", "derived"):
                raise ManifestError(f"{path}:{number}: not 'copy|derived, file, source, made by'")
            rows.append(dict(zip(["kind", "file", "source", "made_by"], fields)))
    return rows


def signoff_inputs(reports):
    inputs = {}
    for report in reports:
        with open(report) as handle:
            data = json.load(handle)
        if not isinstance(data.get("inputs"), dict):
            raise ManifestError(f"{report}: no inputs")
        for key, digest in data["inputs"].items():
            inputs[key] = (digest, report)
    return inputs


def signoff_state(source, source_build, digest, inputs):
    """How a source file stands against the last sign-off run that read it."""
    # the report names files from the root of the checkout that ran sign-off
    keys = [key for key in inputs if key == os.path.normpath(source)]
    if not keys and source_build:
        relative = os.path.relpath(os.path.abspath(source), os.path.abspath(source_build))
        if not relative.startswith(".."):
            keys = [key for key in inputs if key.endswith("/" + relative)]
    if not keys:
        return ""
    signed, report = inputs[keys[0]]
    if signed == digest:
        return "as signed off"
    return f"changed since sign-off ({report} read {signed[:16]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("sources", help="lines of kind, file, source and made by, tab-separated")
    parser.add_argument("--source-build", help="build folder that the copied files come from")
    parser.add_argument("--source-checkout", help="checkout whose build folder that is")
    parser.add_argument("--signoff-report", action="append", default=[],
                        help="sign-off report whose inputs are compared with the sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = read_sources(args.sources)
        here = checkout(".")
        there = checkout(args.source_checkout) if args.source_checkout else here
        inputs = signoff_inputs(args.signoff_report)

        listed = {row["file"] for row in rows}
        present = set()
        for root, _, files in os.walk(args.folder):
            for name in files:
                present.add(os.path.relpath(os.path.join(root, name), args.folder))
        present.discard(os.path.relpath(args.out, args.folder))
        if present - listed:
            raise ManifestError(f"not listed in {args.sources}: {' '.join(sorted(present - listed))}")
        if listed - present:
            raise ManifestError(f"missing from {args.folder}: {' '.join(sorted(listed - present))}")

        manifest = []
        for row in rows:
            path = os.path.join(args.folder, row["file"])
            digest = sha256(path)
            source_digest = sha256(row["source"]) if os.path.isfile(row["source"]) else None
            if row["kind"] == "copy" and source_digest != digest:
                raise ManifestError(f"{row['file']} is not equal to {row['source']}, which may have changed "
                                    f"while it was copied")
            in_source = args.source_build and not os.path.relpath(
                os.path.abspath(row["source"]), os.path.abspath(args.source_build)).startswith("..")
            manifest.append({
                "file": row["file"],
                "bytes": os.path.getsize(path),
                "sha256": digest,
                "source": row["source"],
                "made_by": row["made_by"],
                "commit": there if row["kind"] == "copy" and in_source else here,
                "signoff": signoff_state(row["source"], args.source_build, source_digest, inputs)
                if source_digest else "",
            })
    except (OSError, ValueError, ManifestError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 2

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(manifest)
    total = sum(row["bytes"] for row in manifest)
    print(f"handoff_manifest: {len(manifest)} files, {total / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
