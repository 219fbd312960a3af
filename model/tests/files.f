../dsc_model_pkg.sv
dsc_model_test.sv
