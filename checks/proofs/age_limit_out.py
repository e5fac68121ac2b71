#!/usr/bin/env python3
import argparse
import sys

# The record age limit and its ports, replaced so that the pipeline can be held to the
# reference from before that change. Every pattern must match exactly once.
REPLACEMENTS = [
    ("  input  logic [31:0] now,\n", ""),
    ("  input  logic        access_stale,\n", ""),
    ("  output logic        read_live,\n", ""),
    ("    now_copy <= now;\n", "    now_copy <= '0;\n"),
    ("    write_stale <= access_stale;\n", "    write_stale <= 1'b0;\n"),
    ("  assign record_stale = record_age[31];\n", "  assign record_stale = 1'b0;\n"),
    ("  assign hit_stale = write_implant & write_stale;\n", "  assign hit_stale = 1'b0;\n"),
    ("  assign read_live = live;\n", ""),
]


def main():
    parser = argparse.ArgumentParser(description="Copy of rmw_pipeline.sv with the record age limit taken out.")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    for old, new in REPLACEMENTS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"age_limit_out: {old.strip()!r} found {count} times in {arguments.source}, expected once")
        text = text.replace(old, new)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
