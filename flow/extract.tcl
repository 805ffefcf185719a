# ----------------------------------------------------------------------------
# extract.tcl - parasitics of a routed DEF by OpenROAD's extractor
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set role $::env(EXTRACT_ROLE)
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance. These are the
# kit's resistances per cut, in ohms.
set cut_ohms {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $role
extract_parasitics -ext_model_file $rc_rules($role)
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
