#!/bin/bash
# Tools that the build and the checks call

set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout verilator python3 make; do
    if path=$(command -v "$tool"); then
        echo "tools: $tool: $path"
    else
        echo "tools: $tool: MISSING"
        missing=1
    fi
done
exit $missing
