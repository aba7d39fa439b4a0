{
    "top": "llc_bank",
    "files": ["rtl/common/llc_clock_gate.v", "rtl/common/llc_sram_256x128.v", "rtl/common/llc_sram_256x32.v", "rtl/bank/*.v"],
    "inc": ["rtl/common"],
    "clocks": [
        {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
    ],
    "reset": {"port": "rst", "active": "high", "sync": true},
    "bench": {
        "top": "llc_data_tb",
        "instance": "dut.u_bank0",
        "files": ["rtl/common/llc_sync.v", "rtl/common/llc_sram_64x256.v", "rtl/top/*.v", "model/llc_reference.sv", "tb/llc_data_tb.sv"],
        "inc": ["tb", "rtl/common"],
        "plusargs": [
            "+test=workload",
            "+test=one_bank",
            "+test=random +seed=1",
            "+test=random +seed=2",
            "+test=collide",
            "+test=errors",
            "+test=rebuild",
            "+test=core_reset",
            "+test=ring_reset",
            "+test=ring",
            "+test=mesh"
        ]
    },
    "spec": "doc/microarchitecture.rst",
    "model": "model/llc_reference.sv",
    "macros": ["fakeram_256x128", "fakeram7_256x32"],
    "platform": "asap7",
    "flow": null,
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
