import argparse
import sys

KEY_WIDTH = 34


def main():
    parser = argparse.ArgumentParser(description="Sets or clears one row of the pending list")
    parser.add_argument("file")
    parser.add_argument("key", help="the project's own key, without a colon")
    parser.add_argument("reason", nargs="?", help="the figure and its reason; without it the row is removed")
    args = parser.parse_args()

    if ":" in args.key or not args.key or any(character.isspace() for character in args.key):
        sys.exit(f"pending: {args.key!r} is no key of the project's own (one word, no colon)")
    try:
        with open(args.file) as listing:
            rows = listing.read().splitlines()
    except FileNotFoundError:
        rows = []

    kept = [row for row in rows if row.split(maxsplit=1)[:1] != [args.key]]
    if args.reason:
        reason = " ".join(args.reason.split())
        kept.append(f"{args.key:<{KEY_WIDTH - 1}} {reason}")
    if kept == rows:
        return
    with open(args.file, "w") as listing:
        listing.write("".join(f"{row}\n" for row in kept))


if __name__ == "__main__":
    main()
