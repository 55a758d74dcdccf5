# written by flow/eco/patch.tcl (make eco-frozen copies it to signoff/)
[frozen]
except = [
  "abort_owed$_DFF_P_",
  "u_merge.owed_delay[0]$_DFF_P_",
  "u_merge.owed_delay[1]$_DFF_P_",
  "u_merge.tag_delay[0]$_DFF_P_",
  "u_merge.tag_delay[10]$_DFF_P_",
  "u_merge.tag_delay[11]$_DFF_P_",
  "u_merge.tag_delay[12]$_DFF_P_",
  "u_merge.tag_delay[13]$_DFF_P_",
  "u_merge.tag_delay[14]$_DFF_P_",
  "u_merge.tag_delay[15]$_DFF_P_",
  "u_merge.tag_delay[16]$_DFF_P_",
  "u_merge.tag_delay[17]$_DFF_P_",
  "u_merge.tag_delay[18]$_DFF_P_",
  "u_merge.tag_delay[19]$_DFF_P_",
  "u_merge.tag_delay[1]$_DFF_P_",
  "u_merge.tag_delay[20]$_DFF_P_",
  "u_merge.tag_delay[21]$_DFF_P_",
  "u_merge.tag_delay[22]$_DFF_P_",
  "u_merge.tag_delay[23]$_DFF_P_",
  "u_merge.tag_delay[24]$_DFF_P_",
  "u_merge.tag_delay[25]$_DFF_P_",
  "u_merge.tag_delay[26]$_DFF_P_",
  "u_merge.tag_delay[27]$_DFF_P_",
  "u_merge.tag_delay[28]$_DFF_P_",
  "u_merge.tag_delay[29]$_DFF_P_",
  "u_merge.tag_delay[2]$_DFF_P_",
  "u_merge.tag_delay[30]$_DFF_P_",
  "u_merge.tag_delay[31]$_DFF_P_",
  "u_merge.tag_delay[32]$_DFF_P_",
  "u_merge.tag_delay[33]$_DFF_P_",
  "u_merge.tag_delay[34]$_DFF_P_",
  "u_merge.tag_delay[35]$_DFF_P_",
  "u_merge.tag_delay[36]$_DFF_P_",
  "u_merge.tag_delay[37]$_DFF_P_",
  "u_merge.tag_delay[38]$_DFF_P_",
  "u_merge.tag_delay[39]$_DFF_P_",
  "u_merge.tag_delay[3]$_DFF_P_",
  "u_merge.tag_delay[40]$_DFF_P_",
  "u_merge.tag_delay[41]$_DFF_P_",
  "u_merge.tag_delay[42]$_DFF_P_",
  "u_merge.tag_delay[43]$_DFF_P_",
  "u_merge.tag_delay[44]$_DFF_P_",
  "u_merge.tag_delay[45]$_DFF_P_",
  "u_merge.tag_delay[46]$_DFF_P_",
  "u_merge.tag_delay[47]$_DFF_P_",
  "u_merge.tag_delay[48]$_DFF_P_",
  "u_merge.tag_delay[49]$_DFF_P_",
  "u_merge.tag_delay[4]$_DFF_P_",
  "u_merge.tag_delay[50]$_DFF_P_",
  "u_merge.tag_delay[5]$_DFF_P_",
  "u_merge.tag_delay[6]$_DFF_P_",
  "u_merge.tag_delay[7]$_DFF_P_",
  "u_merge.tag_delay[8]$_DFF_P_",
  "u_merge.tag_delay[9]$_DFF_P_",
  "u_merge.tag_entry[0]$_DFFE_PP_",
  "u_merge.tag_entry[10]$_DFFE_PP_",
  "u_merge.tag_entry[11]$_DFFE_PP_",
  "u_merge.tag_entry[12]$_DFFE_PP_",
  "u_merge.tag_entry[13]$_DFFE_PP_",
  "u_merge.tag_entry[14]$_DFFE_PP_",
  "u_merge.tag_entry[15]$_DFFE_PP_",
  "u_merge.tag_entry[16]$_DFFE_PP_",
  "u_merge.tag_entry[17]$_DFFE_PP_",
  "u_merge.tag_entry[18]$_DFFE_PP_",
  "u_merge.tag_entry[19]$_DFFE_PP_",
  "u_merge.tag_entry[1]$_DFFE_PP_",
  "u_merge.tag_entry[20]$_DFFE_PP_",
  "u_merge.tag_entry[21]$_DFFE_PP_",
  "u_merge.tag_entry[22]$_DFFE_PP_",
  "u_merge.tag_entry[23]$_DFFE_PP_",
  "u_merge.tag_entry[24]$_DFFE_PP_",
  "u_merge.tag_entry[25]$_DFFE_PP_",
  "u_merge.tag_entry[26]$_DFFE_PP_",
  "u_merge.tag_entry[27]$_DFFE_PP_",
  "u_merge.tag_entry[28]$_DFFE_PP_",
  "u_merge.tag_entry[29]$_DFFE_PP_",
  "u_merge.tag_entry[2]$_DFFE_PP_",
  "u_merge.tag_entry[30]$_DFFE_PP_",
  "u_merge.tag_entry[31]$_DFFE_PP_",
  "u_merge.tag_entry[32]$_DFFE_PP_",
  "u_merge.tag_entry[33]$_DFFE_PP_",
  "u_merge.tag_entry[34]$_DFFE_PP_",
  "u_merge.tag_entry[35]$_DFFE_PP_",
  "u_merge.tag_entry[36]$_DFFE_PP_",
  "u_merge.tag_entry[37]$_DFFE_PP_",
  "u_merge.tag_entry[38]$_DFFE_PP_",
  "u_merge.tag_entry[39]$_DFFE_PP_",
  "u_merge.tag_entry[3]$_DFFE_PP_",
  "u_merge.tag_entry[40]$_DFFE_PP_",
  "u_merge.tag_entry[41]$_DFFE_PP_",
  "u_merge.tag_entry[42]$_DFFE_PP_",
  "u_merge.tag_entry[43]$_DFFE_PP_",
  "u_merge.tag_entry[44]$_DFFE_PP_",
  "u_merge.tag_entry[45]$_DFFE_PP_",
  "u_merge.tag_entry[46]$_DFFE_PP_",
  "u_merge.tag_entry[47]$_DFFE_PP_",
  "u_merge.tag_entry[48]$_DFFE_PP_",
  "u_merge.tag_entry[49]$_DFFE_PP_",
  "u_merge.tag_entry[4]$_DFFE_PP_",
  "u_merge.tag_entry[50]$_DFFE_PP_",
  "u_merge.tag_entry[5]$_DFFE_PP_",
  "u_merge.tag_entry[6]$_DFFE_PP_",
  "u_merge.tag_entry[7]$_DFFE_PP_",
  "u_merge.tag_entry[8]$_DFFE_PP_",
  "u_merge.tag_entry[9]$_DFFE_PP_",
  "u_merge.tag_read_index[0]$_SDFFE_PP0P_",
  "u_merge.tag_read_index[1]$_SDFFE_PP0P_",
  "u_merge.tag_write_index[0]$_SDFFE_PP0P_",
  "u_merge.tag_write_index[1]$_SDFFE_PP0P_",
  "u_parser.tag[0]$_SDFFE_PP0P_",
  "u_parser.tag[10]$_SDFFE_PP0P_",
  "u_parser.tag[11]$_SDFFE_PP0P_",
  "u_parser.tag[12]$_SDFFE_PP0P_",
  "u_parser.tag[13]$_SDFFE_PP0P_",
  "u_parser.tag[14]$_SDFFE_PP0P_",
  "u_parser.tag[15]$_SDFFE_PP0P_",
  "u_parser.tag[16]$_SDFFE_PP0P_",
  "u_parser.tag[17]$_SDFFE_PP0P_",
  "u_parser.tag[18]$_SDFFE_PP0P_",
  "u_parser.tag[19]$_SDFFE_PP0P_",
  "u_parser.tag[1]$_SDFFE_PP0P_",
  "u_parser.tag[20]$_SDFFE_PP0P_",
  "u_parser.tag[21]$_SDFFE_PP0P_",
  "u_parser.tag[22]$_SDFFE_PP0P_",
  "u_parser.tag[23]$_SDFFE_PP0P_",
  "u_parser.tag[24]$_SDFFE_PP0P_",
  "u_parser.tag[25]$_SDFFE_PP0P_",
  "u_parser.tag[26]$_SDFFE_PP0P_",
  "u_parser.tag[27]$_SDFFE_PP0P_",
  "u_parser.tag[28]$_SDFFE_PP0P_",
  "u_parser.tag[29]$_SDFFE_PP0P_",
  "u_parser.tag[2]$_SDFFE_PP0P_",
  "u_parser.tag[30]$_SDFFE_PP0P_",
  "u_parser.tag[31]$_SDFFE_PP0P_",
  "u_parser.tag[3]$_SDFFE_PP0P_",
  "u_parser.tag[4]$_SDFFE_PP0P_",
  "u_parser.tag[5]$_SDFFE_PP0P_",
  "u_parser.tag[6]$_SDFFE_PP0P_",
  "u_parser.tag[7]$_SDFFE_PP0P_",
  "u_parser.tag[8]$_SDFFE_PP0P_",
  "u_parser.tag[9]$_SDFFE_PP0P_",
  "_29648_",
  "_29646_",
  "_29644_",
  "_29641_",
  "_29639_",
  "_29637_",
  "_29635_",
  "_29633_",
  "_29631_",
  "_29628_",
  "_29626_",
  "_29624_",
  "_29622_",
  "_29619_",
  "_29617_",
  "_29615_",
  "_29613_",
  "_33453_",
  "_33451_",
  "_34985_",
  "_29072_",
  "_29071_",
  "_29070_",
  "_29069_",
  "_29068_",
  "_29067_",
  "_29066_",
  "_29065_",
  "_29064_",
  "_29063_",
  "_29061_",
  "_29060_",
  "_29059_",
  "_29058_",
  "_29057_",
  "_29056_",
  "_29055_",
  "_35081_",
  "_29647_",
  "_29645_",
  "_29643_",
  "_29640_",
  "_29638_",
  "_29636_",
  "_29634_",
  "_29632_",
  "_29630_",
  "_29627_",
  "_29625_",
  "_29623_",
  "_29621_",
  "_29618_",
  "_29616_",
  "_29614_",
  "_29612_",
  "_33446_",
  "_33450_",
  "_34981_",
  "_34980_",
  "_34984_",
  "_35077_",
  "_35080_",
  "_33445_",
  "_33449_",
  "_34979_",
  "_33447_",
  "_34983_",
  "_35076_",
  "_33444_",
  "_33448_",
  "_34978_",
  "_34982_",
  "_33443_",
  "_34974_",
  "_34976_",
  "_34977_",
  "_34975_",
]
