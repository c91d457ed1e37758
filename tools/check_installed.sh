#!/bin/bash
# ---------------------------------------------------------------------------
# check_installed.sh    Tools and kit that the build needs
# ---------------------------------------------------------------------------

status=0
for command in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout yosys; do
    if ! command -v "$command" > /dev/null; then
        echo "check_installed: $command is not installed"
        status=1
    fi
done
for path in /opt/pdk/ihp-sg13g2 /opt/orfs/flow/Makefile /opt/signoff; do
    if [ ! -e "$path" ]; then
        echo "check_installed: $path is missing"
        status=1
    fi
done
exit $status
