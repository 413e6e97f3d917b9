rtl/rap_pkg.sv
rtl/rap_edge_detector.sv
tests/unit/rap_edge_detector_tb.sv
