#!/usr/bin/env python3
# Column vectors for the pivot unit test from a model dump

import sys


def main():
    dump, out = sys.argv[1], sys.argv[2]
    d = {}
    r = {}
    columns = []
    sweep = None
    sweeps = []
    with open(dump) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for words in lines:
        name = words[0]
        if name == "d":
            d[int(words[1])] = int(words[2])
        elif name == "r":
            r[int(words[1])] = int(words[2])
        elif name == "delete":
            pass
    # Replay the deletions on the model's d and r to get each column's inputs
    current = None
    for index, words in enumerate(lines):
        name = words[0]
        if name == "p":
            line = int(words[1])
            current = {"line": line, "p": (int(words[2]), int(words[3]))}
        elif name in ("u", "q", "alpha", "dnew", "rnew", "b") and current is not None:
            current[name] = int(words[2])
        elif name == "beta" and current is not None:
            current["beta"] = (int(words[2]), int(words[3]))
            current["d"] = d[current["line"]]
            current["r"] = r[current["line"]]
            d[current["line"]] = current["dnew"]
            r[current["line"]] = current["rnew"]
            columns.append(current)
            current = None
    # Group columns into sweeps: a sweep restarts when the line order drops
    result = []
    previous = None
    for column in columns:
        first = previous is None or column["line"] <= previous
        column["first"] = first
        previous = column["line"]
        result.append(column)
    for i, column in enumerate(result):
        column["last"] = i + 1 == len(result) or result[i + 1]["first"]
    with open(out, "w") as handle:
        for column in result:
            values = [int(column["first"]), int(column["last"]), column["p"][0] & 0xFFFF, column["p"][1] & 0xFFFF,
                      column["d"], column["r"], column["alpha"], column["q"], column["dnew"], column["rnew"],
                      column["beta"][0] & 0xFFFF, column["beta"][1] & 0xFFFF]
            handle.write(" ".join(f"{value:x}" for value in values) + "\n")
    print(f"unit_vectors: {len(result)} columns from {dump}")


if __name__ == "__main__":
    main()
