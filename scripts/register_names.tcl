# Registers under their RTL names

# Return the instances that synthesis named after a register, such as u_core_control.input_gap$_DFF_P_
proc instances_of_register {block register} {
    set matches {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $register || [string first "$register\$_" $plain] == 0} {
            lappend matches $inst
        }
    }
    return $matches
}
