# ============================================================================
#  bad_stage.tcl : stage script that names a port and a macro
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $pnr(threads)
load_stage 8_detail_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Scan enable buffer
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name scan_enable_root -net_name scan_enable_root

# ----------------------------------------------------------------------------
#  Antenna buffers held
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        $inst setPlacementStatus FIRM
    }
}

save_stage 8_detail_place_held
