# ============================================================================
# extract.tcl: sign-off's extraction of a routed DEF
# ============================================================================

# Runs in openroad. The router's own extractor cuts a long wire into pieces
# of about 48 Ohm and spreads its coupling along them, where OpenRCX here and
# in sign-off keeps one resistor and puts the coupling on the far node. On
# the top's arm wires the router's file read up to 19 ps more setup slack
# than sign-off, and 13 ps less on the crossbar's short credit nets, while
# this script's file equals sign-off's net for net.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the platform's
# values in ohms, with V9 taken as V8, as sign-off sets them.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
