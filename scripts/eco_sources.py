#!/usr/bin/env python3
"""Copy the frozen RTL and testbench, apply a revision's patches to the copy, and write its design.json
with the copied paths. Files whose content is unchanged keep their dates."""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

FOLDERS = ("rtl", "tb")


def relocate(paths, prefix):
    return [os.path.join(prefix, path) if path.split("/")[0] in FOLDERS else path for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        for folder in FOLDERS:
            shutil.copytree(folder, os.path.join(work, folder))
        shutil.copy(arguments.design, os.path.join(work, "design.json"))
        for patch in arguments.patches:
            if os.path.getsize(patch) == 0:
                sys.exit(f"{patch} is empty")
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", work,
                                     "-i", os.path.abspath(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
            print(f"applied {patch}")

        with open(os.path.join(work, "design.json")) as handle:
            design = json.load(handle)
        design["files"] = relocate(design["files"], arguments.output)
        design["inc"] = relocate(design.get("inc") or [], arguments.output)
        bench = design.get("bench") or {}
        for key in ("files", "inc"):
            if key in bench:
                bench[key] = relocate(bench[key] or [], arguments.output)
        with open(os.path.join(work, "design.json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

        # Bring the output in line with the work folder, touching only what differs
        wanted = set()
        for root, _, names in os.walk(work):
            for name in names:
                source = os.path.join(root, name)
                relative = os.path.relpath(source, work)
                wanted.add(relative)
                target = os.path.join(arguments.output, relative)
                if os.path.exists(target) and filecmp.cmp(source, target, shallow=False):
                    continue
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy(source, target)
        for root, _, names in os.walk(arguments.output):
            for name in names:
                path = os.path.join(root, name)
                if os.path.relpath(path, arguments.output) not in wanted:
                    os.remove(path)
    print(f"revision sources in {arguments.output}")


if __name__ == "__main__":
    main()
