# Bad input for the flat timing check: the lane netlist without its antenna diodes, as the flow's 6_final.v is
# written. The lane SPEF still names each diode's pin on its net, so those lines cannot be read, and where a diode
# pin lies inside a net's wiring the loads beyond it lose their parasitics.
/^ *sg13g2_antennanp /d
