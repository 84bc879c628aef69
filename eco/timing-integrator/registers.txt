# registers whose next state the fix changes; the patch touches integrator_next alone, which only
# the integrator reads
u_core/u_lhcp/u_errdet/u_timing_filter/integrator*
u_core/u_rhcp/u_errdet/u_timing_filter/integrator*
