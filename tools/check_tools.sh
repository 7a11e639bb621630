#!/usr/bin/env bash
# Stops the build early when one of the installed tools that the make include names is missing.
set -euo pipefail
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
