#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tile_compare.py : written-back records against the track model
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import kfp_track  # noqa: E402


def main():
    if len(sys.argv) != 2:
        print("usage: tile_compare.py RECORDS_LOG", file=sys.stderr)
        return 2

    # A write-back pairs with the last load of its slot. A load that a core
    # reset dropped is replaced by the slot's next load.
    loaded = [None, None]
    checked = 0
    failures = 0

    with open(sys.argv[1]) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["RESET"]:
                for slot in (0, 1):
                    if loaded[slot] is not None:
                        loaded[slot]["reset"] = True
            elif fields[0] == "LOAD" and len(fields) == 16:
                slot = int(fields[1])
                if loaded[slot] is not None and not loaded[slot]["reset"]:
                    print(f"line {number}: slot {slot} loaded again before its write-back")
                    failures += 1
                loaded[slot] = {
                    "line": number,
                    "track": int(fields[2]),
                    "params": int(fields[3], 16),
                    "words": [int(word, 16) for word in fields[4:]],
                    "reset": False,
                }
            elif fields[0] == "WB" and len(fields) == 13:
                slot = int(fields[1])
                track = int(fields[2])
                written = [int(word, 16) for word in fields[3:]]
                load = loaded[slot]
                loaded[slot] = None
                if load is None or load["track"] != track:
                    print(f"line {number}: write-back of track {track} from slot {slot} without its load")
                    failures += 1
                    continue
                expected = kfp_track.update_track(load["words"], load["params"])[:10]
                checked += 1
                for index, (got, want) in enumerate(zip(written, expected)):
                    if got != want:
                        failures += 1
                        print(f"line {number}: track {track} (loaded at line {load['line']}) "
                              f"word {index} is {got:032x}, model {want:032x}")
            else:
                print(f"line {number}: cannot parse: {line.strip()}")
                failures += 1

    for slot in (0, 1):
        if loaded[slot] is not None and not loaded[slot]["reset"]:
            print(f"slot {slot}: load at line {loaded[slot]['line']} without a write-back")
            failures += 1
    if checked == 0:
        print("no write-back to compare")
        failures += 1

    print(f"COMPARE updates {checked} failures {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
