#!/usr/bin/env bash
# installs what the project needs from Debian's packages and checks the
# EDA tools of the machine image, which no registry serves
set -euo pipefail

packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
command -v rsync >/dev/null || packages+=(rsync)
if [ ${#packages[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
  echo "missing OpenROAD-flow-scripts: FLOW_HOME is not set or has no Makefile"
  missing=1
fi
exit $missing
