#!/bin/bash
# Tool check of Shama-PFB

# Report every command of the flow that is not on PATH
missing=""
for tool in gatesyn laypnr poppy eqcheck verilator openroad signoff; do
    command -v "$tool" >/dev/null 2>&1 || missing="$missing $tool"
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    missing="$missing FLOW_HOME/platforms/asap7"
fi
if [ -n "$missing" ]; then
    echo "tools: not on this machine:$missing"
    exit 1
fi
echo "tools: $(for tool in gatesyn laypnr poppy eqcheck; do $tool --version 2>&1 | head -n 1 | cut -d' ' -f1-2; done | paste -sd, | sed 's/,/, /g')"
