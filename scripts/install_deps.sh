#!/usr/bin/env bash
# Tools the tests need. The EDA tools and signoff come with the machine image;
# Debian packages that may be missing are installed here.
set -euo pipefail

packages=()
command -v make >/dev/null || packages+=(make)
command -v git >/dev/null || packages+=(git)
command -v gzip >/dev/null || packages+=(gzip)
# tests/cases/clock_report/run.sh parses the clock path table as reStructuredText
python3 -c "import docutils" 2>/dev/null || packages+=(python3-docutils)
if ((${#packages[@]})); then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

missing=0
for tool in signoff yosys openroad verilator iverilog python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
for variable in FLOW_HOME PDK_ROOT; do
    if [ -z "${!variable:-}" ] || [ ! -d "${!variable}" ]; then
        echo "missing or empty \$$variable" >&2
        missing=1
    fi
done
exit "$missing"
