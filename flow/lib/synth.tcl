yosys -import
source flow/lib/platform.tcl

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc dont_use_args {} {
    global dont_use
    set args {}
    foreach pattern $dont_use {
        lappend args -dont_use $pattern
    }
    return $args
}

proc liberty_args {{files {}}} {
    set args {}
    foreach file [concat [cell_liberty_files] $files] {
        lappend args -liberty $file
    }
    return $args
}

proc synthesize {top files blackboxes period build_dir} {
    read_liberty -overwrite -setattr liberty_cell -lib {*}[cell_liberty_files] {*}[macro_liberty_files]

    set slang_args [list -j 4 --top $top --ignore-assertions]
    foreach module $blackboxes {
        lappend slang_args --blackboxed-module $module
    }
    read_slang {*}$slang_args {*}$files
    hierarchy -check -top $top

    # the frontend hands a black box's generate variables on as parameters, which its instances must not carry
    foreach module $blackboxes {
        set dump [tee -q -s result.string dump t:$module]
        set names {}
        foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
            lappend names $name
        }
        foreach name [lsort -unique $names] {
            setparam -unset $name t:$module
        }
    }

    # register arrays become flops before synth can share or widen their ports and fold address
    # registers into them, so every element keeps its own flops under its RTL name
    memory_collect
    memory_map

    synth -flatten -top $top -noabc
    opt -purge

    # registers take the names of the wires they drive, so that equivalence matches them by name
    splitnets
    yosys rename -wire t:\$_*DFF*

    dfflibmap -liberty [seq_liberty_file LVT] {*}[dont_use_args]
    opt

    set constraints $build_dir/abc.constr
    set channel [open $constraints w]
    puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
    puts $channel "set_load 3.898"
    close $channel
    abc -D $period {*}[liberty_args] {*}[dont_use_args] -constr $constraints

    setundef -zero
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    insbuf -buf BUFx2_ASAP7_75t_L A Y

    check -assert -mapped
    tee -o $build_dir/synth_stat.txt stat {*}[liberty_args [macro_liberty_files]]
    write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
    file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
}
