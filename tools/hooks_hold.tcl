# laypnr's hold repair also pads ends that meet the margin narrowly.
# -hold_missed_only keeps it to the ends under the margin, as OpenROAD's
# repair_timing does.
set ::hold_repair_options -hold_missed_only
