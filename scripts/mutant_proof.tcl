set unit $::env(MUTANT_UNIT)
set copy $::env(MUTANT_COPY)
set options $::env(MUTANT_OPTIONS)
set unmatched $::env(MUTANT_UNMATCHED)
set read_options [list --top $unit --ignore-assertions --ignore-timing {*}$options rtl/npml_pkg.sv]

# unit as written and its mutated copy
yosys read_slang {*}$read_options rtl/$unit.sv
yosys rename $unit gold
yosys design -stash gold

yosys read_slang {*}$read_options $copy
yosys rename $unit gate
yosys design -stash gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys proc
yosys memory
yosys opt_clean

# A register that the mutant loads in more cycles differs between the copies, so it is left out
# of the match. Its readers must still prove equal.
set blacklist [file rootname $copy].unmatched
set names [open $blacklist w]
foreach name $unmatched {
  puts $names $name
}
close $names

yosys equiv_make -blacklist $blacklist gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
