{
  "about": "STATUS.strobe_error on spare cells of release 1.3: the next state and the flop in spare_g15, the read-back in spare_g18",
  "bit": "spare_g15_flop0",
  "sources": {
    "u_csr._0064_": "execute",
    "net2089": "cmd_write_q",
    "u_csr._0029_": "cmd_wstrb_full_q, inverted (the register's QN)",
    "u_csr._0071_": "write_ok",
    "u_csr._0055_": "is_status",
    "net1698": "is_status, inverted",
    "_2261_": "cmd_wdata_q[3], inverted (the register's QN)",
    "net1365": "reset (the core reset, active high)",
    "spare_g15_flop0_qn": "strobe_error_q, inverted (the spare flop's QN)",
    "net1820": "read_ok and not ram_read_q[2]",
    "u_csr._0154_": "SRAM read data, bit 3 (the B term of the read data's last gate)"
  },
  "cells": [
    {
      "inst": "spare_g15_nand0",
      "function": "not (execute and write)",
      "pins": {
        "A": "u_csr._0064_",
        "B": "net2089",
        "Y": "eco_strobe_write_n"
      }
    },
    {
      "inst": "spare_g15_inv0",
      "function": "full strobes",
      "pins": {
        "A": "u_csr._0029_",
        "Y": "eco_strobe_full"
      }
    },
    {
      "inst": "spare_g15_nand1",
      "function": "not status_clear",
      "pins": {
        "A": "u_csr._0071_",
        "B": "u_csr._0055_",
        "Y": "eco_status_write_n"
      }
    },
    {
      "inst": "spare_g15_nor0",
      "function": "clear: status_clear and data bit 3",
      "pins": {
        "A": "eco_status_write_n",
        "B": "_2261_",
        "Y": "eco_strobe_clear"
      }
    },
    {
      "inst": "spare_g15_oai0",
      "function": "set, or held and not cleared",
      "pins": {
        "A1": "spare_g15_flop0_qn",
        "A2": "eco_strobe_clear",
        "B1": "eco_strobe_write_n",
        "B2": "eco_strobe_full",
        "Y": "eco_strobe_hold"
      }
    },
    {
      "inst": "spare_g15_inv1",
      "function": "inverted",
      "pins": {
        "A": "eco_strobe_hold",
        "Y": "eco_strobe_hold_n"
      }
    },
    {
      "inst": "spare_g15_nor1",
      "function": "next state, the reset at the last gate",
      "pins": {
        "A": "net1365",
        "B": "eco_strobe_hold_n",
        "Y": "eco_strobe_next"
      }
    },
    {
      "inst": "spare_g15_flop0",
      "function": "strobe_error_q",
      "pins": {
        "D": "eco_strobe_next"
      }
    },
    {
      "inst": "spare_g15_aoi0",
      "function": "is_status and strobe_error_q (A2 and B2 stay high)",
      "pins": {
        "A1": "net1698",
        "B1": "spare_g15_flop0_qn",
        "Y": "eco_status_bit"
      }
    },
    {
      "inst": "spare_g18_aoi0",
      "function": "neither the status bit read nor the SRAM term (B2 stays high)",
      "pins": {
        "A1": "net1820",
        "A2": "eco_status_bit",
        "B1": "u_csr._0154_",
        "Y": "eco_read_term_n"
      }
    },
    {
      "inst": "spare_g18_inv0",
      "function": "the status bit read or the SRAM term",
      "pins": {
        "A": "eco_read_term_n",
        "Y": "eco_read_term"
      }
    },
    {
      "inst": "u_csr._0608_",
      "function": "read data bit 3, the last gate (AO21)",
      "pins": {
        "B": "eco_read_term"
      }
    }
  ],
  "review": [
    [
      "strobe_error_q, next state",
      "u_csr.strobe_error_q$_SDFFE_PP0P_",
      [
        "u_csr._0064_",
        "net2089",
        "u_csr._0029_",
        "u_csr._0071_",
        "u_csr._0055_",
        "_2261_",
        "net1365",
        "spare_g15_flop0_qn"
      ]
    ],
    [
      "resp_rdata_q[3], next state",
      "u_csr.resp_rdata_q[3]$_DFF_P_",
      [
        "u_csr._0155_",
        "net1820",
        "net1698",
        "spare_g15_flop0_qn"
      ]
    ]
  ]
}
