{
    "top": "llc_data",
    "files": ["rtl/common/*.v", "rtl/bank/*.v", "rtl/top/*.v"],
    "inc": ["rtl/common"],
    "clocks": [
        {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
        {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": false},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
    "bench": {
        "top": "llc_data_tb",
        "files": ["model/llc_reference.sv", "tb/llc_data_tb.sv"],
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
    "spec": "doc/interface.rst",
    "model": "model/llc_reference.sv",
    "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "llc_bank"],
    "platform": "asap7",
    "flow": null,
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
