#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the hand-off GDS")
    parser.add_argument("--flow-gds", required=True)
    parser.add_argument("--signoff-report", required=True, help="the report of the sign-off run, which lists its inputs")
    parser.add_argument("--signoff-name", default="build/pnr/6_final.gds", help="the GDS as the report names it")
    args = parser.parse_args()

    try:
        view = sha256(args.gds)
        flow = sha256(args.flow_gds)
        with open(args.signoff_report) as stream:
            inputs = json.load(stream)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"views: GDS match failed: {error}")
        return 1
    if args.signoff_name not in inputs:
        print(f"views: GDS match failed: {args.signoff_report} lists no input {args.signoff_name}")
        return 1

    signoff = inputs[args.signoff_name]
    print(f"views: GDS sha256 {view}")
    print(f"views: flow GDS sha256 {flow} {'same' if flow == view else 'DIFFERENT'}")
    print(f"views: sign-off input GDS sha256 {signoff} {'same' if signoff == view else 'DIFFERENT'}")
    return 0 if view == flow == signoff else 1


if __name__ == "__main__":
    sys.exit(main())
