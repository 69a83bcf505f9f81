#-------------------------------------------------------------------------------
# policy_cells.tcl  Engine cell count by module, for the policy change
#-------------------------------------------------------------------------------
# yosys -c eco/policy_cells.tcl, from the project's root, with CELLS_RTL the
# folder of the engine's RTL and CELLS_JSON the statistics to write. The
# engine is mapped to the LVT cells that the flow's synthesis uses, with its
# hierarchy kept. Each engine needs a yosys process of its own: in one process
# the second synthesis maps unchanged modules differently.
yosys -import

set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set comb_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set blackbox  [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set dont_use  [concat {*}[lmap cell {*x1p* *xp* SDF* ICG* DFFHQx4* DFFLQx4*} { list -dont_use $cell }]]

# Engine files of the design description, taken from the given folder
set text [read [open designs/cls_engine.json]]
regexp {"files":\s*\[([^\]]*)\]} $text -> names
set files [lmap name [regexp -all -inline {rtl/[\w.]+} $names] { file join $::env(CELLS_RTL) [file tail $name] }]

foreach lib [concat $comb_libs [list $seq_lib] $blackbox] { read_liberty -lib $lib }
read_verilog {*}$files
synth -top cls_engine
dfflibmap -liberty $seq_lib {*}$dont_use
abc {*}[concat {*}[lmap lib $comb_libs { list -liberty $lib }]] {*}$dont_use
opt_clean -purge
tee -q -o $::env(CELLS_JSON) stat -json -top cls_engine
