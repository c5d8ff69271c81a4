# Whole-image synthesis

yosys -import

set rtl_files $::env(RTL_FILES)
set output $::env(SYNTH_OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# Read the design flat, with the device primitives as black boxes
read_slang -D SYNTHESIS -v $cells -v flow/lut4_blackbox.v {*}$rtl_files --top coinc_top

# Map to the device, keeping LUT4 counts comparable with the estimates
synth_ecp5 -top coinc_top -nowidelut -json $output

tee -o [file rootname $output].stat stat
