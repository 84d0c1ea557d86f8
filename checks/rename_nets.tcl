# Nets named as an instance
# The SPEF reader takes NET:NODE for INSTANCE:PIN where a net shares an
# instance's name, and drops those parasitics, so such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "rename: net [$net getName] shares an instance's name"
        $net rename "[$net getName]_net"
    }
}
