#!/usr/bin/env bash
# Fails unless the tools that tools.mk names are on PATH
status=0
for command in gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "tools: $command is not installed" >&2
    status=1
  fi
done
exit $status
