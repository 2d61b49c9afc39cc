# ============================================================================
# kit_views.tcl : graded libraries, thread count and physical views
# ============================================================================

source $::env(GRADE_TCL)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeregfile_128x64.lef

source $platform/liberty_suppressions.tcl
