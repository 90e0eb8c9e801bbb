# Parasitics of the routed DEF for the views, from the same extractor and rules as sign-off
source flow/libraries.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VIEWS_DEF)

# Cut resistances in ohms, as sign-off sets them before it extracts. The technology LEF gives none, and the
# rules alone gave a via well under an ohm. With them the SPEF equals sign-off's but for its date and divider.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(VIEWS_SPEF)
