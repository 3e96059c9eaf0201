// rgmii_monitor read with Verilog-2005 keywords, because it has a variable
// named sequence, which is a keyword to a SystemVerilog parser
`begin_keywords "1364-2005"
`include "rgmii_monitor.v"
`end_keywords
