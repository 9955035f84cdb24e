{
    "top": "biwa_cac",
    "files": [
        "rtl/clock_gate.sv",
        "rtl/clock_mux.sv",
        "rtl/sync_bit.sv",
        "rtl/reset_sync.sv",
        "rtl/sram_2p_256x32.sv",
        "rtl/sram_2p_256x16.sv",
        "rtl/sram_1p_256x48.sv",
        "rtl/sram_1p_256x64.sv",
        "rtl/adc_capture.sv",
        "rtl/sample_fifo.sv",
        "rtl/host_rx.sv",
        "rtl/host_tx.sv",
        "rtl/cmd_fifo.sv",
        "rtl/resp_fifo.sv",
        "rtl/metal_revision.sv",
        "rtl/config_regs.sv",
        "rtl/mul_pipe.sv",
        "rtl/demod_lane.sv",
        "rtl/param_table.sv",
        "rtl/loop_sequencer.sv",
        "rtl/pi_unit.sv",
        "rtl/decoupler.sv",
        "rtl/heater_port.sv",
        "rtl/core_datapath.sv",
        "rtl/cac_core.sv",
        "rtl/biwa_cac.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 7.299,
            "target_ns": 7.299
        },
        {
            "port": "adc_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        },
        {
            "port": "host_rx_clk",
            "period_ns": 10.0,
            "target_ns": 10.0
        },
        {
            "port": "scan_clk",
            "period_ns": null,
            "target_ns": 50.0
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "bench": {
        "top": "biwa_cac_tb",
        "files": [
            "model/cac_model.sv",
            "tb/biwa_cac_tb.sv"
        ],
        "inc": [],
        "data": [],
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=sustained",
            "+test=power_virus",
            "+test=reset_core,reset_core_handover",
            "+test=reset_adc,reset_adc_frame",
            "+test=reset_host,reset_host_phase,reset_host_response",
            "+test=reset_chip",
            "+test=frame_error,frame_error_outside",
            "+test=overflow",
            "+test=tables",
            "+test=iq_readout",
            "+test=saturation,saturation_flag",
            "+test=host_framing"
        ]
    },
    "spec": "doc/spec.rst",
    "model": "model/cac_model.sv",
    "macros": [
        {
            "instance": "acc_i0",
            "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"
        },
        {
            "instance": "acc_q0",
            "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"
        },
        {
            "instance": "acc_i1",
            "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"
        },
        {
            "instance": "acc_q1",
            "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"
        },
        {
            "instance": "readback",
            "macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"
        },
        {
            "instance": "setpoint",
            "macro": "RM_IHPSG13_2P_256x16_c2_bm_bist"
        },
        {
            "instance": "integ",
            "macro": "RM_IHPSG13_1P_256x48_c2_bm_bist"
        },
        {
            "instance": "param",
            "macro": "RM_IHPSG13_1P_256x64_c2_bm_bist"
        },
        {
            "instance": "coef",
            "macro": "RM_IHPSG13_1P_256x64_c2_bm_bist"
        }
    ],
    "platform": "ihp-sg13g2",
    "flow": {
        "config": "flow/config.mk",
        "sdc": [
            "constraints/func.sdc"
        ]
    },
    "goal": {
        "figure": "ir_drop_pct",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
