#!/bin/sh
# Team tools on the path

# Fail when a tool that the flow runs is missing
# None of these comes from a package registry, so a missing one can only be
# reported.
missing=""
for command in gatesyn laypnr poppy eqcheck; do
  command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "tools: not on PATH:$missing"
  exit 1
fi
echo "tools: gatesyn, laypnr, poppy and eqcheck found"
