#!/bin/sh
# ----------------------------------------------------------------------------
# control_retime.sh    Retimed ray store and node queue against release 2.0
# ----------------------------------------------------------------------------
# Usage: formal/control_retime.sh [TASK...]
# Tasks are those of control_retime.sby, every one by default. A task whose
# name ends in _bad proves a broken copy of the new RTL and must fail, the
# others must pass. The retimed RTL is read from the commit that retimed it,
# because the node queue has changed in function since.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
reference=${REFERENCE_COMMIT:-18deb7670a5924864f7f4523281488d8b3389996}
retimed=${RETIMED_COMMIT:-cab1acc34ea965c8858ae9f1f3b49fbeb487a458}

tasks=${*:-$(sed -n '/^\[tasks\]/,/^\[/{/^[a-z]/{s/[ :].*//;p}}' "$root/formal/control_retime.sby")}
if [ -z "$tasks" ]; then
    echo "control_retime: no task found" >&2
    exit 1
fi

# ============================================================================
# Reference RTL of release 2.0, renamed
# ============================================================================

mkdir -p "$out/reference" "$out/retimed" "$out/bad"

git -C "$root" show "$reference:rtl/bta_ray_store.v" \
    | sed 's/^module bta_ray_store (/module bta_ray_store_before (/' > "$out/reference/bta_ray_store_before.v"
git -C "$root" show "$reference:rtl/bta_node_queue.v" \
    | sed 's/^module bta_node_queue #(/module bta_node_queue_before #(/' > "$out/reference/bta_node_queue_before.v"
grep -q '^module bta_ray_store_before (' "$out/reference/bta_ray_store_before.v"
grep -q '^module bta_node_queue_before #(' "$out/reference/bta_node_queue_before.v"

# ============================================================================
# Retimed RTL
# ============================================================================

for module in bta_ray_store bta_node_queue; do
    git -C "$root" show "$retimed:rtl/$module.v" > "$out/retimed/$module.v"
    grep -q "^module $module " "$out/retimed/$module.v"
done

# ============================================================================
# Broken copies
# ============================================================================

# Ray store: a pair that writes one bank twice is let in on one credit.
sed 's/~same_bank | room_two\[ray_slot\[1:0\]\]/~same_bank | room_one[ray_slot[1:0]]/' \
    "$out/retimed/bta_ray_store.v" > "$out/bad/bta_ray_store.v"
# Node queue: the entry at the write pointer takes the node in the cycles
# without one.
sed 's/\.enable      (pin_valid_q & (write_ptr_q == entry))/.enable      (~pin_valid_q \& (write_ptr_q == entry))/' \
    "$out/retimed/bta_node_queue.v" > "$out/bad/bta_node_queue.v"
for module in bta_ray_store bta_node_queue; do
    if cmp -s "$out/retimed/$module.v" "$out/bad/$module.v"; then
        echo "control_retime: the broken copy of $module.v equals the RTL" >&2
        exit 1
    fi
done

# ============================================================================
# Proofs
# ============================================================================

cd "$root/formal"
failed=0
for task in $tasks; do
    case $task in
        *_bad) want=FAIL ;;
        *)     want=PASS ;;
    esac
    sby -f --prefix "$out/control_retime" control_retime.sby "$task" > "$out/control_retime_$task.log" 2>&1 || true
    status=$(cut -d ' ' -f 1 "$out/control_retime_$task/status" 2>/dev/null || echo NONE)
    seconds=$(cut -d ' ' -f 3 "$out/control_retime_$task/status" 2>/dev/null || echo -)
    if [ "$status" = "$want" ]; then
        echo "control_retime: $task $status as expected in $seconds s"
    else
        echo "control_retime: $task ended $status, expected $want (log $out/control_retime_$task.log)" >&2
        failed=1
    fi
done
exit $failed
