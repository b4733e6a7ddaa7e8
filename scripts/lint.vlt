`verilator_config
// The macros' simulation models and the kit's cell models are not design RTL, so only the RTL is held to the
// lint rules. SPECIFYIGN has to be named on its own, or the kit's specify blocks still warn.
lint_off -file "models/*"
lint_off -file "*/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/verilog/stdcell/*"
// The shared package serves both levels, so each level leaves some of its sizes unused.
lint_off -rule UNUSEDPARAM -file "*rtl/hj_pkg.sv"
