[tasks]
context_store cs
payload_buffer pb
context_store_any_state cs any_state
payload_buffer_any_state pb any_state

[options]
mode prove
timeout 300

# The bank checks go to ABC as one output. Given one output each, pdr splits its time
# between them and can run out before it reaches a counterexample that lies after the
# 256-cycle reset sweep.
[engines]
abc orpos; pdr

[script]
cs: read_slang tss_pkg.sv context_store.sv clock_gate.sv sram_stub.sv icg_stub.sv reset_start.sv bind_context_store.sv --top context_store
pb: read_slang tss_pkg.sv payload_buffer.sv clock_gate.sv sram_stub.sv icg_stub.sv reset_start.sv bind_payload_buffer.sv --top payload_buffer

# The module's own checks are left out, so they constrain no input. The counts make
# a run fail, rather than pass empty, if a property is lost on the way in.
cs: chformal -remove t:$check a:src=context_store.sv:* %i
pb: chformal -remove t:$check a:src=payload_buffer.sv:* %i
cs: select -assert-count 8 t:$check r:FLAVOR=assert %i n:*access_enabled %i
pb: select -assert-count 4 t:$check r:FLAVOR=assert %i n:*access_enabled %i
select -assert-count 1 t:$check r:FLAVOR=assume %i n:*starts_in_reset %i
select -assert-none t:$check n:*access_enabled n:*starts_in_reset %u %d

cs: prep -top context_store
pb: prep -top payload_buffer

# Every flop becomes a free value in every step, and the reset is left free, so these
# tasks hold the implication to every state, reachable or not.
any_state: chformal -remove t:$check r:FLAVOR=assume %i
any_state: cutpoint t:$*ff*
any_state: select -assert-none t:$*ff* t:$*latch*

[files]
../rtl/tss_pkg.sv
../rtl/clock_gate.sv
cs: ../rtl/context_store.sv
pb: ../rtl/payload_buffer.sv
sram_stub.sv
icg_stub.sv
reset_start.sv
cs: bind_context_store.sv
pb: bind_payload_buffer.sv
