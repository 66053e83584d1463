# the VT-swap ECO stage outside the flow, on the routed database in ECO_SWAP_DB
read_db $::env(ECO_SWAP_DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/eco_swap.tcl
