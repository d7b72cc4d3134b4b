"""Writes the design description of the patched copy: every source, bench and data path that lies in the
copy is given with the copy's folder in front, and the rest is left as it is."""

import argparse
import json
import os


def in_tree(path, tree):
    return os.path.exists(os.path.join(tree, path))


def moved(path, tree):
    return os.path.join(tree, path) if in_tree(path, tree) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    missing = [path for path in design["files"] + design["bench"]["files"] if not in_tree(path, args.tree)]
    if missing:
        raise SystemExit(f"ERROR not in the patched copy: {' '.join(missing)}")

    design["files"] = [moved(path, args.tree) for path in design["files"]]
    design["inc"] = [moved(path, args.tree) for path in design["inc"]]
    design["bench"]["files"] = [moved(path, args.tree) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path, args.tree) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path, args.tree) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"], args.tree)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.output}: {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {args.tree}")


if __name__ == "__main__":
    main()
