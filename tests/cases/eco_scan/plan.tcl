# Cone plan of the scan check's case: new registers, scan master, clock source, QN net
set eco_new_registers {
    {n0} SDFHx1_ASAP7_75t_L {clk_core} {}
    {n1} SDFHx1_ASAP7_75t_L {gate} {}
}
