# Kit libraries and shared settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set design_top shama_pfb

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set build_dir [env_or BUILD_DIR build/shama_pfb]
set thread_count [env_or THREADS 8]

proc read_layout_libraries {} {
    global kit_dir vt_tags
    read_lef [need_file $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        read_lef [need_file $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    read_lef [need_file $kit_dir/lef/fakeram_256x128.lef]
}

# Read one corner: SS (0.63 V, 100 C) or FF
proc read_timing_libraries {corner} {
    global kit_lib_dir vt_names
    foreach vt $vt_names {
        foreach name [list \
            AO_${vt}_${corner}_nldm_211120.lib.gz \
            INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz \
            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty [need_file $kit_lib_dir/asap7sc7p5t_$name]
        }
    }
    read_liberty [need_file $kit_lib_dir/fakeram_256x128.lib]
}

# Return {scan_master needs_inverter} for a flop that has a scan twin, or {} for any other master.
# DFFHQNx* and SDFHx* both drive QN; DFFHQx4 drives Q, so its twin needs an inverter on QN.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive tag]} {
        return [list SDFHx${drive}_ASAP7_75t_$tag 0]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
        return [list SDFHx4_ASAP7_75t_$tag 1]
    }
    return {}
}

proc is_reset_synchronizer_flop {master_name} {
    return [regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master_name]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Area of a cell, a flop counted as its scan twin
proc scan_area {master} {
    set db [ord::get_db]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        lassign $twin twin_name needs_inverter
        set twin_master [$db findMaster $twin_name]
        if {$twin_master eq "NULL"} {
            error "no LEF master $twin_name for [$master getName]"
        }
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        if {$needs_inverter} {
            set inverter [$db findMaster INVx3_ASAP7_75t_R]
            set area [expr {$area + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
        }
        return $area
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of the cells that belong to a macro's subcarrier, read from the hierarchical names
# The macro sits two levels under its subcarrier (the SRAM wrapper, then the macro).
proc subcarrier_cell_area {macro} {
    set name [$macro getName]
    if {![regsub {[./][^./]+[./][^./]+$} $name "" prefix]} {
        return 0.0
    }
    set area 0.0
    set length [string length $prefix]
    foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getName]
        if {[string range $other 0 [expr {$length - 1}]] ne $prefix || [string index $other $length] ni {. /}} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [scan_area $master]}]
    }
    return $area
}

proc stage_done {name start} {
    puts [format "stage %s done in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}
