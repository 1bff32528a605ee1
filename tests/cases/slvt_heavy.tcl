# ==============================================================================
# slvt_heavy.tcl
# Bad input: a database with most cells swapped to SLVT
# ==============================================================================

# Every regular- and low-threshold cell whose SLVT twin exists is swapped,
# so that the share is far above the limit.
read_db $::env(CASE_DB_IN)

set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_DB_OUT)
