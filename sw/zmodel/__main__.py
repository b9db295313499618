"""Command line: compress one object, or print its XXH64."""

import argparse
import json
import sys

from .frame import compress_with_trace
from .xxh64 import xxh64


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m zmodel")
    commands = parser.add_subparsers(dest="command", required=True)

    compress_command = commands.add_parser("compress", help="write the frame of one object")
    compress_command.add_argument("input")
    compress_command.add_argument("output")
    compress_command.add_argument("--trace", metavar="TRACE.jsonl", help="write one JSON record per block")
    compress_command.add_argument("--allow-any-size", action="store_true",
                                  help="accept objects outside 4,096..1,048,576 bytes")
    compress_command.add_argument("--repeat-tables", choices=("on", "off"), default="on",
                                  help="let a block repeat the previous block's tables (default on)")

    hash_command = commands.add_parser("xxh64", help="print the XXH64 of a file with seed 0")
    hash_command.add_argument("file")

    arguments = parser.parse_args(argv)
    if arguments.command == "compress":
        with open(arguments.input, "rb") as handle:
            data = handle.read()
        try:
            frame, trace = compress_with_trace(data, arguments.allow_any_size,
                                               arguments.repeat_tables == "on")
        except ValueError as error:
            print(f"zmodel: {error}", file=sys.stderr)
            return 1
        with open(arguments.output, "wb") as handle:
            handle.write(frame)
        if arguments.trace:
            with open(arguments.trace, "w") as handle:
                for record in trace:
                    handle.write(json.dumps(record, separators=(",", ":")) + "\n")
        return 0

    with open(arguments.file, "rb") as handle:
        print(f"{xxh64(handle.read()):016x}  {arguments.file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
