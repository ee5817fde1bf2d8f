#!/usr/bin/env bash
# the flow tools come with the machine; this checks them and adds the Debian packages the project uses
set -euo pipefail

debian_packages=(make python3)
missing=()
for package in "${debian_packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if ((${#missing[@]})); then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

for tool in signoff openroad sta yosys verilator iverilog klayout python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        exit 1
    fi
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing ASAP7 platform under FLOW_HOME" >&2; exit 1; }
