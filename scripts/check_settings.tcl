set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/kudus_hrs

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
