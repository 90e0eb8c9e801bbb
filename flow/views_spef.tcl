# Parasitics of the routed DEF for the views, from the same extractor and rules as sign-off
source flow/libraries.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VIEWS_DEF)

# With the cut resistances the SPEF equals sign-off's but for its date and divider.
set_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(VIEWS_SPEF)
