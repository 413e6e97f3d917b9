rtl/rap_pkg.sv
rtl/rap_log_converter.sv
tests/unit/rap_log_converter_tb.sv
