#!/bin/bash
# Fails when a tool that the project's flow calls is missing.
set -u
status=0
for tool in gatesyn laypnr eqcheck poppy signoff openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
