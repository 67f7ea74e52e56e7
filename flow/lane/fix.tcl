# ------------------------------------------------------------------
# fix.tcl   Lane change of release 1.2 on spare cells
# ------------------------------------------------------------------

# A completion with reason 0 to own_port, where own_port is not
# upstream_port, is blocked with LOOPBACK when uf is 0: its reason
# reads 15 where the reason bits enter the decision, and the
# decision's reason-zero term falls with it. With uf 1 its cr reads 1,
# so that it is redirected. Both terms come from the stage 10
# registers and the port registers, ahead of the bank entry's checks.
#
# The dest comparisons arrive last, so each joins one gate before the
# decision: loop = none & own & other, where other = completion & not
# upstream & not uf, and the reason-zero term becomes none & !(own &
# other).

set none      [term reason_none true]
set own_n     [term dest_own inverted]
set forward_n [term upstream_forward inverted]

# ---- other = completion, not upstream, uf 0 ----------------------------------

fix_gate forward     inv   [list $forward_n]
fix_gate returning   nor2  [list [term completion inverted] [gate forward]]
fix_gate other_n     nand2 [list [gate returning] [term dest_upstream inverted]]

# ---- reason-zero term and reason 15 ---------------------------------------

fix_gate none_n      oai21 [list $own_n [gate other_n] $none]
fix_gate none_set    inv   [list [gate none_n]] [loads $none]
fix_gate loop_n      nand2 [list $none [gate none_n]]
foreach bit {0 1 2 3} {
  fix_gate reason$bit nand2 [list [term reason$bit inverted] [gate loop_n]] [loads [term reason$bit true]]
}

# ---- cr or (dest own and uf) ----------------------------------------------

fix_gate redirect    oai21 [list $own_n $forward_n [term completion_redirect inverted]]
fix_gate redirect_n  inv   [list [gate redirect]] [loads [term completion_redirect inverted]]
