#!/usr/bin/env python3
# Compare committed vectors with the generator's output

import filecmp
import sys
from pathlib import Path

generated = Path(sys.argv[1])
committed = Path(sys.argv[2])
errors = 0

# Check every generated file against its committed copy
generated_names = set()
for path in sorted(generated.rglob("*")):
    if not path.is_file():
        continue
    name = path.relative_to(generated)
    generated_names.add(name)
    other = committed / name
    if not other.is_file():
        print(f"missing in {committed}: {name}")
        errors += 1
    elif not filecmp.cmp(path, other, shallow=False):
        print(f"differs from the generator: {name}")
        errors += 1

# Check that no committed file claims the generator but is no longer made
for path in sorted(committed.rglob("*")):
    if not path.is_file():
        continue
    name = path.relative_to(committed)
    if name in generated_names or path.suffix not in (".hex", ".txt"):
        continue
    head = path.read_text(errors="replace")[:200]
    if "gen_vectors.py" in head:
        print(f"stale generated file: {name}")
        errors += 1

print(f"compared {len(generated_names)} generated files, {errors} differences")
sys.exit(1 if errors or not generated_names else 0)
