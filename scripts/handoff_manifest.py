#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args, data=None):
    result = subprocess.run(["git", *args], cwd=ROOT, input=data, capture_output=True)
    if result.returncode:
        raise ManifestError(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


# ============================================================================
# Repository inputs of a build
# ============================================================================

def stamp_inputs(stamp, seen=None):
    """Repository files and the hashes that a stamp and the stamps it names
    record for them. A stamp names its inputs as paths from the checkout."""
    seen = {} if seen is None else seen
    faults = []
    for line in Path(stamp).read_text().splitlines():
        recorded, path = line.split(None, 1)
        if path == "/dev/null":
            continue
        if path.endswith(".sum") and "/stamps/" in path:
            nested = Path(path) if Path(path).is_absolute() else ROOT / path
            if not nested.is_file():
                faults.append(f"{stamp} names {path}, which is missing")
            elif sha256(nested) != recorded:
                faults.append(f"{path} changed after {stamp} was written")
            else:
                faults += stamp_inputs(nested, seen)[1]
        elif not Path(path).is_absolute() and not path.startswith("build"):
            seen.setdefault(path, set()).add(recorded)
    return seen, faults


def committed_hashes(paths):
    """SHA-256 of each file's content at HEAD, or None where HEAD lacks it."""
    request = "".join(f"HEAD:{path}\n" for path in paths).encode()
    output = git("cat-file", "--batch", data=request)
    hashes, at = {}, 0
    for path in paths:
        end = output.index(b"\n", at)
        header = output[at:end].split()
        at = end + 1
        if header[-1] == b"missing":
            hashes[path] = None
            continue
        size = int(header[2])
        hashes[path] = hashlib.sha256(output[at:at + size]).hexdigest()
        at += size + 1
    return hashes


# ============================================================================
# Manifest
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--source", required=True, help="build root the views were taken from")
    parser.add_argument("--run", required=True, help="name of the run that built the source root")
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("VIEW", "SOURCE", "ORIGIN"),
                        help="view in the hand-off folder, the file it came from (or the script that "
                             "wrote it), and the stamp of the build that made it, 'checkout' or 'generated'")
    parser.add_argument("--input", action="append", default=[],
                        help="repository file that a generated view reads")
    parser.add_argument("--allow-stale", action="store_true",
                        help="record views whose inputs differ from HEAD instead of failing")
    arguments = parser.parse_args()

    try:
        handoff = Path(arguments.handoff)
        commit = git("rev-parse", "HEAD").decode().strip()
        rows, faults, inputs = [], [], {}
        for view, source, origin in arguments.view:
            path = handoff / view
            if not path.is_file() or not Path(source).is_file():
                raise ManifestError(f"view {view} or its source {source} is missing")
            digest = sha256(path)
            if origin != "generated" and digest != sha256(source):
                faults.append(f"{view} differs from {source}")
            if origin in ("checkout", "generated"):
                inputs.setdefault(str(Path(source).resolve().relative_to(ROOT)), set()).add(sha256(source))
                built_from = origin
            else:
                found, stamp_faults = stamp_inputs(origin)
                for input_path, hashes in found.items():
                    inputs.setdefault(input_path, set()).update(hashes)
                faults += stamp_faults
                built_from = f"{origin} {sha256(origin)[:16]}"
            rows.append((view, path.stat().st_size, digest, source, built_from))

        for input_path in arguments.input:
            inputs.setdefault(str(Path(input_path).resolve().relative_to(ROOT)), set()).add(sha256(input_path))

        # Every repository input of every view as committed at HEAD
        committed = committed_hashes(sorted(inputs))
        for input_path, recorded in sorted(inputs.items()):
            if committed[input_path] is None:
                faults.append(f"{input_path} is not committed")
            elif recorded != {committed[input_path]}:
                faults.append(f"{input_path} differs from HEAD {commit[:7]} in the build or the checkout")

        listed = {row[0] for row in rows} | {"MANIFEST.tsv"}
        for extra in sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()):
            if extra not in listed:
                faults.append(f"{extra} in the hand-off folder is no listed view")
    except (ManifestError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    stale = bool(faults)
    created = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = ["# GOETHITE-A2A hand-off views",
             f"# commit       {commit}",
             f"# build root   {arguments.source}",
             f"# run          {arguments.run}",
             f"# inputs       {len(inputs)} repository files, "
             + ("NOT all as committed at this commit" if stale else "all as committed at this commit"),
             f"# written      {created}",
             "view\tbytes\tsha256\tsource\tbuilt_from\tcommit"]
    lines += [f"{view}\t{size}\t{digest}\t{source}\t{built_from}\t{commit}"
              for view, size, digest, source, built_from in rows]
    lines += [f"# stale: {fault}" for fault in faults]
    (handoff / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")

    for fault in faults[:40]:
        print(f"{'NOTE' if arguments.allow_stale else 'FAIL'}: {fault}")
    print(f"manifest: {len(rows)} views from {arguments.source} at {commit[:7]}, {len(inputs)} inputs checked")
    return 1 if stale and not arguments.allow_stale else 0


if __name__ == "__main__":
    sys.exit(main())
