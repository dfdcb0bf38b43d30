set out $::env(SYNTH_OUT)

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRES)
set_thread_count $::env(SYNTH_THREADS)
