yosys -import

set top $::env(TOP)
set files $::env(FILES)
set output $::env(OUTPUT)
set datdir [exec yosys-config --datdir]

# hierarchy kept, so that every instance gets its own count
read_slang -D SYNTHESIS --best-effort-hierarchy --top $top $datdir/ecp5/cells_bb.v {*}$files
hierarchy -check -top $top

yosys proc
setattr -set keep 1 a:syn_useioff %ci1:+\$dff\[Q\] t:\$dff %i

synth_ecp5 -top $top -nowidelut -noflatten
tee -o $output stat
