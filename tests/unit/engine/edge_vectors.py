#!/usr/bin/env python3
# Expected coefficients for update passes that the shipped cases leave out

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import vpc_model as vm

GROUPS = 6
CASES = {"none": 0x00, "top": 0x80}


def read_beats(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    gram = read_beats("tests/cases/workload_gram.hex")
    chan = read_beats("tests/cases/workload_chan.hex")
    grams = [vm.unpack_matrix(gram[16 * g:16 * g + 16]) for g in range(GROUPS)]
    chans = [vm.unpack_matrix(chan[16 * g:16 * g + 16]) for g in range(GROUPS)]
    for name, leave in CASES.items():
        block = vm.Block()
        block.factor_pass(grams, 0xFF, 0, GROUPS)
        coefs = block.update_pass(chans, leave, 0, GROUPS)
        if block.error != 0 or len(coefs) != GROUPS:
            sys.exit(f"edge_vectors: case {name} gives ERROR {block.error:#x}")
        with open(os.path.join(out_dir, f"{name}_coef.hex"), "w") as handle:
            handle.write(f"// workload groups 0 to {GROUPS - 1}, LEAVE_MASK {leave:#04x}\n")
            for coef in coefs:
                for beat in vm.pack_matrix(coef):
                    handle.write(f"{beat:032x}\n")
        print(f"edge_vectors: {name}, LEAVE_MASK {leave:#04x}, {GROUPS} groups")


if __name__ == "__main__":
    main()
