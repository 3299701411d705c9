// ----------------------------------------------------------------------
// dpc_model_selftest.f    sources of the model self-test
// ----------------------------------------------------------------------

model/dpc_model_pkg.sv
model/dpc_model_selftest.sv
