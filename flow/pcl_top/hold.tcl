# Top-level settings of the hold stage after routing (flow/lib/eco_hold.tcl)

# Hold allowance for paths from input ports (ps). Each input port's budget counts from the register
# nearest the mean clock arrival: in the hierarchical reading the top's registers' mean, in the flat
# reading the die's, which the partitions' registers set. The register trunk balances the two means at
# SS, where the port setup paths bind. At FF the cell delays shrink and the long wires of the top's
# register trunk do not, so the top's registers arrive later against the partitions': in the eleventh
# routing's final database the flat reading put the reference 22.5 ps earlier than the hierarchical one
# at FF, and scan_in[26] into the first scan register of its chain met hold by 13.7 ps in sign-off's
# hierarchical reading and missed it by 8.8 ps in the flat one. Paths from the input ports are held to
# the stage's margin plus this allowance. Shift paths from the scan inputs carry 3 ns of setup budget.
set eco_hold_port_allowance 25.0
