#!/bin/sh
# Fails when a tool that the flow calls is not installed
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
[ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing kit platform under $FLOW_HOME"; status=1; }
exit $status
