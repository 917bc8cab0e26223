# repair margins against sign-off's extraction
set setup_margin 0.2
set electrical_margin 20
set max_wire_length 400
