read_db $::env(ECO_FROZEN_DB)

set file [open $::env(ECO_FROZEN_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file
