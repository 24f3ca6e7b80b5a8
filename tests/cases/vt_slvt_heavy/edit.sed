# Rename every RVT cell to its SLVT twin, in a DEF or a netlist
/^ *- /s/_ASAP7_75t_R /_ASAP7_75t_SL /
s/^\( *[A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
