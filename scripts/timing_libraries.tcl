# Liberty files of one corner, as the flow and sign-off read them
#
# The standard cells and the partition's SRAM come from the flow's platform, and the top's SRAM, which the platform
# lacks, from the kit. The kit's own standard-cell Liberty is a later revision (0.1.4 against the platform's 0.1.3)
# and about 2.4% slower on the partition's worst path; source kit takes it and the kit's partition SRAM instead.
# Returns a dict of the corner names and the files, which the caller checks; an unknown corner or source is an error.
proc corner_libraries {corner source} {
  switch $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set sram_corner slow_1p08V_125C
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "unknown corner '$corner', use slow or fast"
    }
  }
  foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  switch $source {
    platform {
      set cells $platform/sg13g2_stdcell_$cell_corner.lib
      set partition_sram $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
    }
    kit {
      set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
      set partition_sram $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
    }
    default {
      error "unknown Liberty source '$source', use platform or kit"
    }
  }
  return [dict create cell_corner $cell_corner sram_corner $sram_corner cells $cells partition_sram $partition_sram \
    top_sram $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
}
