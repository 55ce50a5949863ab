#!/usr/bin/env bash
# Behavioural Verilog of every cell in the given Liberty files
# Usage: liberty_models.sh OUT.v LIBERTY...
set -euo pipefail

out=$1
shift
commands=""
for liberty in "$@"; do
  commands+="read_liberty -ignore_miss_func -ignore_miss_dir $liberty; "
done
yosys -q -p "${commands}write_verilog -noattr $out"
