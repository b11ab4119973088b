#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Lists a copy's RTL and bench from the project's root.")
    parser.add_argument("--design", required=True, help="design.json of the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    prefix = arguments.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]
    # the bench reads its vectors by paths from the root, where the copy's
    # vectors lie unchanged
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
