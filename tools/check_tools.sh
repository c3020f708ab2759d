#!/usr/bin/env bash
# ============================================================================
# check_tools.sh
# Fails when an implementation tool is missing
# ============================================================================

for tool in gatesyn laypnr eqcheck poppy; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
