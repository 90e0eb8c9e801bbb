--top-module model_tb
model/ice_model_pkg.sv
tests/model/model_tb.sv
