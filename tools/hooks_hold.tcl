# laypnr's hold repair also pads ends that meet the margin narrowly.
# -hold_missed_only keeps it to the ends under the margin, as OpenROAD's
# repair_timing does.
set ::hold_repair_options -hold_missed_only

# laypnr's setup repair may also move cells along late paths, place a
# crowded die again behind the tree and change the clock tree. On a routed
# database, whose tree is evened out, the routed repair of base 1.3 allows
# none of these: it sizes and buffers alone.
set ::setup_repair_options {-skip_cell_moves -skip_placing_again}
