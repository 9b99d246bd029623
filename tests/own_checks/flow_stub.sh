#!/usr/bin/env bash
# ============================================================================
# flow_stub.sh - stand-in for a flow, sign-off or hand-off step in the
# schedule test of make signoff (tests/own_checks/signoff_schedule.py)
# ============================================================================
# Usage: flow_stub.sh ROLE ARGS...   with FLOW_STUB_LOG naming the call log
# Appends "start ID NS ROLE ARGS" and "end ID NS" around a short sleep, so
# that steps that make runs at once overlap in the log. It does no work.
set -euo pipefail
: "${FLOW_STUB_LOG:?FLOW_STUB_LOG names the call log}"
id="$$.$RANDOM"
echo "start $id $(date +%s%N) $*" >> "$FLOW_STUB_LOG"
sleep "${FLOW_STUB_SLEEP:-0.5}"
echo "end $id $(date +%s%N)" >> "$FLOW_STUB_LOG"
