#!/bin/sh
# =============================================================================
# rtl_files.sh : list synthesizable RTL in compile order
# =============================================================================
set -e
cd "$(dirname "$0")/.."

# packages first
ls rtl/common/*_pkg.sv | sort -r
ls rtl/*/*.sv | grep -v '_pkg\.sv$' | sort
