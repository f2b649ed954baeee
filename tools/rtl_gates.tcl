read_liberty {*}$env(GATES_LIBS)

# A model that carries a library cell's name is built from its text only inside a build library;
# elsewhere the cell takes its place.
read_rtl -top $env(GATES_TOP) -build_library work {*}$env(GATES_RTL)

if {$env(GATES_RESETS) ne ""} {
  set_reset_inputs $env(GATES_RESETS)
}
set_register_policy keep

# The SRAM model's array of 8192 bits is built from registers.
set_memory_limit 8192

# Generic gates from the first bit-level stage, before any mapping to cells.
synthesize -dump blast=$env(GATES_OUT) -stop_after blast
