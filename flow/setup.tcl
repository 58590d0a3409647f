set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# constraints of the speed grade, one file a mode
set sdc_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]

set memory_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
