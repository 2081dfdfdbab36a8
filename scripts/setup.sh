#!/bin/sh
# Distribution packages that the tests and cross-checks use
set -e
export DEBIAN_FRONTEND=noninteractive
missing=""
for package in cabextract wimtools python3-pytest patch; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    apt-get update -q
    apt-get install -y -q $missing
fi
command -v signoff >/dev/null || { echo "setup: the signoff command is not installed" >&2; exit 1; }
for tool in verilator iverilog yosys openroad klayout; do
    command -v "$tool" >/dev/null || { echo "setup: $tool is not on PATH" >&2; exit 1; }
done
