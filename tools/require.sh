#!/usr/bin/env bash
# Fails unless every tool that the build and its checks call is installed.
status=0
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad klayout sby; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "required tool $tool is not installed" >&2
        status=1
    fi
done
exit $status
