# REGISTER TREE
# Cells and sizes of the register trees that flow/scripts/register_tree.tcl
# builds in the slice and for each group of the top's registers. Leaves take
# about 12 registers, a gate's branch buffer at most 4 leaves, a free branch
# buffer about 6 within 40 um (half perimeter), a tap 7 gates or free
# buffers. Every gate is an ICGx2 with one
# branch buffer as its load, and the free buffer in its place a BUFx4. The
# buffers are SLVT, about 16% faster than LVT at SS, since the tree's cells
# take most of the 600 ps of insertion; BUFx12f is faster than BUFx8 at every
# load of a leaf.
export TREE_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export TREE_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export TREE_GATE = ICGx2_ASAP7_75t_R
export TREE_FREE_BUFFER = BUFx4_ASAP7_75t_SL
export TREE_BRANCH_BUFFER = BUFx16f_ASAP7_75t_SL
export TREE_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export TREE_LARGE_LEAF_BUFFER = BUFx16f_ASAP7_75t_SL
export TREE_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
export TREE_LEAF_SINKS = 12
export TREE_GATE_LEAVES = 4
export TREE_FREE_LEAVES = 6
export TREE_FREE_SPAN = 40
export TREE_TAP_NODES = 7
# Tap balance (register_tree.tcl, slice only): off unless TREE_BALANCE_PS
# is given, as the 1.1 GHz grade does (flow/grade.mk).
export TREE_BALANCE_PS ?=
export TREE_BALANCE_BUFFER = BUFx12f_ASAP7_75t_SL
export TREE_BALANCE_MAX = 4
