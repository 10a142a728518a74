#!/usr/bin/env python3
# Cell models with a clock-to-output delay on storage cells

import re
import sys
from pathlib import Path

# The kit's models switch in zero time, and a zero-delay clock tree then
# lets a flop see its neighbour's new value in the same edge. A 100 ps delay
# on flop and latch outputs keeps every capture behind every clock edge. Clock
# gates keep zero delay, since a delay there would skew their branch.
OUTPUT_DELAY = "0.1"


def main():
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    text = source.read_text()
    changed = 0

    # Delay the output buffers of modules built on a flop or latch primitive
    def delay_outputs(match):
        nonlocal changed
        module = match.group(0)
        name = match.group(1)
        if "gcp" in name or not re.search(r"\bihp_(dff|latch)", module):
            return module
        module, count = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1 #{OUTPUT_DELAY} (\2,", module)
        changed += count
        return module

    text = re.sub(r"module\s+(\w+).*?endmodule", delay_outputs, text, flags=re.S)
    if changed == 0:
        print("netsim_models: FAIL: no storage cell output found", flush=True)
        sys.exit(1)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"netsim_models: {changed} storage cell outputs delayed by {OUTPUT_DELAY} ns in {target}", flush=True)


if __name__ == "__main__":
    main()
