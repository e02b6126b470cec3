#!/usr/bin/env python3
"""Design file of a patched copy, naming the copy's sources from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="root of the patched copy")
    parser.add_argument("out", help="design file to write")
    parser.add_argument("--released-rtl", action="store_true",
                        help="keep the release's RTL with the copy's bench, model and vectors")
    args = parser.parse_args()
    try:
        design = json.load(open(os.path.join(args.copy, "design.json")))
        moved = lambda path: os.path.join(args.copy, path)
        if args.released_rtl:
            released = json.load(open("design.json"))
            design["files"] = released["files"]
        else:
            design["files"] = [moved(path) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["data"] = [moved(path) for path in bench["data"]]
        design["model"] = moved(design["model"])

        # A run whose vectors only the copy holds, or holds changed, reads them by +vec
        runs = []
        for run in bench["plusargs"]:
            tests = [word.split("=", 1)[1] for word in run.split() if word.startswith("+test=")]
            if len(tests) != 1:
                raise ValueError(f"the run '{run}' names {len(tests)} tests")
            vectors = os.path.join("tests", "cases", tests[0] + ".vec")
            if os.path.exists(moved(vectors)):
                released = open(vectors, "rb").read() if os.path.exists(vectors) else None
                if released != open(moved(vectors), "rb").read():
                    run += " +vec=" + moved(vectors)
            runs.append(run)
        bench["plusargs"] = runs
        json.dump(design, open(args.out, "w"), indent=2)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_design: {error}", file=sys.stderr)
        return 1
    print(f"eco_design: {len(design['files'])} RTL files, {len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
