{
  "top": "slrx",
  "files": [
    "rtl/slrx.v",
    "rtl/slrx_reset_sync.v",
    "rtl/slrx_sync.v",
    "rtl/slrx_clock_gate.v",
    "rtl/slrx_sram_clock_gate.v",
    "rtl/slrx_fifo.v",
    "rtl/slrx_skid_buffer.v",
    "rtl/slrx_byte_rotator.v",
    "rtl/slrx_ingress_fifo.v",
    "rtl/slrx_parser.v",
    "rtl/slrx_context.v",
    "rtl/slrx_lookup.v",
    "rtl/slrx_reassembly.v",
    "rtl/slrx_cell_pool.v",
    "rtl/slrx_sweep.v",
    "rtl/slrx_egress.v",
    "rtl/slrx_cipher.v",
    "rtl/slrx_aes_sbox.v",
    "rtl/slrx_register_port.v",
    "rtl/slrx_control.v",
    "rtl/slrx_sram_64x256.v",
    "rtl/slrx_sram_256x128.v",
    "rtl/slrx_sram_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.162574, "target_ns": 1.162574},
    {"port": "clk_dec", "period_ns": 2.034505, "target_ns": 2.034505},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "slrx_tb",
    "files": ["tb/slrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=segments", "+test=evict", "+test=expiry", "+test=install", "+test=count",
                 "+test=nea2", "+test=backpressure", "+test=malformed", "+test=reset_dec", "+test=reset_core", "+test=reset_reg"]
  },
  "spec": "doc/interface.rst",
  "model": "model/slrx_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
