#!/usr/bin/env python3
"""The cells that the functional ECO removed must be the [frozen] except
list of its sign-off configuration, name for name.

Usage: check_removed.py CONFIG.toml REMOVED.txt
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: check_removed.py CONFIG.toml REMOVED.txt")
        return 1
    try:
        with open(sys.argv[1], "rb") as handle:
            config = tomllib.load(handle)
        with open(sys.argv[2]) as handle:
            removed = [line.strip() for line in handle if line.strip()]
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL removed cells: {error}")
        return 1
    listed = config.get("frozen", {}).get("except")
    if listed is None:
        print(f"FAIL removed cells: {sys.argv[1]} has no [frozen] except list")
        return 1
    if not removed:
        print(f"FAIL removed cells: {sys.argv[2]} names no cell")
        return 1
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing or extra or len(listed) != len(set(listed)):
        print(f"FAIL removed cells: {len(missing)} removed but not listed {missing[:5]}, "
              f"{len(extra)} listed but not removed {extra[:5]}, {len(listed) - len(set(listed))} listed twice")
        return 1
    print(f"removed cells: the {len(removed)} cells that the ECO removed are the except list of {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
