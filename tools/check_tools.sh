#!/bin/bash
# The installed tools that the flow calls, and the kit's platform.
for tool in gatesyn laypnr poppy eqcheck signoff; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
test -d "$FLOW_HOME/platforms/asap7" || { echo "no ASAP7 platform under $FLOW_HOME"; exit 1; }
