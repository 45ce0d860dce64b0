#!/usr/bin/env bash
# ==========================================================================
# edit_timer.sh   Timer whose report passes through a sed script
# ==========================================================================

# The first argument is the sed script, the rest the timer command.
set -o pipefail
script=$1
shift
"$@" | sed -e "$script"
