# the frequency words, whose load condition gains the bound; their data input is unchanged
u_core/u_lhcp/u_derot/frequency*
u_core/u_rhcp/u_derot/frequency*
