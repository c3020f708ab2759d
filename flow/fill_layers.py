#!/usr/bin/env python3
# ============================================================================
# fill_layers.py
# Fill rules narrowed to chosen layers
# ============================================================================

import json
import sys

rules = json.load(open(sys.argv[1]))
layers = sys.argv[2:]
missing = [name for name in layers if name not in rules["layers"]]
if missing:
    sys.exit(f"fill_layers: no rules for {' '.join(missing)}")
rules["layers"] = {name: rules["layers"][name] for name in layers}
json.dump(rules, sys.stdout, indent=2)
print()
