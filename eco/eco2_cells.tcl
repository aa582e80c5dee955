# ECO 2 as spare cells of the 2.0 layout: the clipped flag in STATUS bit 5 and the REVISION register
#
# Each entry is a new cell: its name in the change, the spare kind that takes it, its pins, and the cells of the
# 2.0 layout that it is placed near (empty: those on its own nets). A pin names a net of the 2.0 layout by the
# instance pin that drives it (with that instance's cell, which the stage checks), a new net of the change
# (eco2_*), or the output of a register (its instance name, Q and cell). The 2.0 netlist is frozen, so its generated
# names are stable; the equivalence check against the patched RTL proves the wiring.
#
# The combiner's saturation logic is spread over 800 um along the south edge, and the flag's register sits by the
# status handshake 1 mm north of it. Each input is taken by a gate next to its driver, so that no net of the 2.0
# layout gets a long branch, and two spare buffers, one at the start and one halfway, drive the one long wire north.

set eco_cells {
    negative      nand2 {A {_42762_ Y sg13g2_o21ai_1} B {_42807_ Y sg13g2_o21ai_1} Y eco2_negative} {}
    negative_n    inv   {A eco2_negative Y eco2_negative_n} {_42762_ _42807_}
    set_early     o21ai {A1 {_42758_ Y sg13g2_nand2b_1} A2 eco2_negative_n B1 {_42773_ X sg13g2_or3_1}
                         Y eco2_set_early} {}
    set_n         nor2  {A eco2_set_early B {_42813_ Y sg13g2_nor2b_1} Y eco2_set_n} {_42813_}
    set_near_n    buf2  {A eco2_set_n X eco2_set_near_n} {_42813_}
    set_far_n     buf2  {A eco2_set_near_n X eco2_set_far_n} {_42813_ _77014_}
    keep_n        nand2 {A eco2_clipped B {_77014_ Y sg13g2_nand2_1} Y eco2_keep_n} {}
    next          nand2 {A eco2_set_far_n B eco2_keep_n Y eco2_clipped_next} {_77014_}
    clipped       flop  {D eco2_clipped_next Q eco2_clipped} {_77014_ _40242_}
    word_n        a21oi {A1 {_40242_ Y sg13g2_xnor2_1} A2 eco2_clipped B1 {_40335_ X sg13g2_and2_1} Y eco2_word_n} {}
    word          inv   {A eco2_word_n Y eco2_word} {}
    low_zero      nor2  {A {u_ring.u_node.byte_data[2]$_DFF_PP0_ Q sg13g2_sdfrbpq_1}
                         B {u_ring.u_node.byte_data[0]$_DFF_PP0_ Q sg13g2_sdfrbpq_1} Y eco2_low_zero} {}
    page_n        nand2 {A eco2_low_zero B {_39735_ X sg13g2_and4_1} Y eco2_page_n} {}
    hit_low       nor2  {A eco2_page_n B {rebuffer4838 X sg13g2_buf_1} Y eco2_hit_low} {}
    hit_low_n     inv   {A eco2_hit_low Y eco2_hit_low_n} {_39766_}
    high_n        nand2 {A {u_ring.u_node.byte_data[3]$_DFF_PP0_ Q sg13g2_sdfrbpq_1}
                         B {u_ring.u_node.byte_data[1]$_DFF_PP0_ Q sg13g2_sdfrbpq_1} Y eco2_high_n} {}
    revision      o21ai {A1 eco2_hit_low_n A2 eco2_high_n B1 {_39766_ Y sg13g2_a22oi_1} Y eco2_revision} {}
}

# Spares passed over: with every other net held, the router found no way into their pins (a clk_core leaf wire
# crosses the flop's data input, and a signal wire the gate and buffer of group out_03). The stage names such spares
# when its route leaves violations next to them.
set eco_avoid {spare_seq_03_flop_1 spare_out_03_nor2_1 spare_out_03_buf2_0}

# Register inputs that move to a net of the change
set eco_moves {
    {u_ring.u_status_handshake.word[37]$_DFFE_PP_ D} eco2_word
    {u_ring.u_node.frame_value[0]$_DFFE_PP0P_ D} eco2_revision
}

# What the nets of the 2.0 layout carry
#   _42762_/Y  not (I below -8192)            _42807_/Y  not (Q below -8192)
#   _42758_/Y  not deliver (the word is registered with dem_valid)
#   _42773_/X  not (deliver and I above 8191)  _42813_/Y  deliver and Q above 8191
#   _77014_/Y  not (the core takes a CTRL value)
#   _40242_/Y  the status handshake is idle    _40335_/X  word[37] held (not idle and word[37])
#   _39735_/X  byte_data[7:4] is 0             rebuffer4838/X  not (byte 1 of a frame is in the input register)
#   _39766_/Y  not (frame_value[0]'s next state in 2.0)
