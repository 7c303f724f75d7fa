// Chip select check input: the eleven SRAMs with only their chip selects connected
module octans (mem_select);
  input [18:0] mem_select;

  RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.g_membership[0].u_membership_ram.u_macro  (.A_MEN(mem_select[0]));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.g_membership[1].u_membership_ram.u_macro  (.A_MEN(mem_select[1]));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.g_membership[2].u_membership_ram.u_macro  (.A_MEN(mem_select[2]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[0].u_bank_ram.u_macro  (.A_MEN(mem_select[3]), .B_MEN(mem_select[4]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[1].u_bank_ram.u_macro  (.A_MEN(mem_select[5]), .B_MEN(mem_select[6]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[2].u_bank_ram.u_macro  (.A_MEN(mem_select[7]), .B_MEN(mem_select[8]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[3].u_bank_ram.u_macro  (.A_MEN(mem_select[9]), .B_MEN(mem_select[10]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[4].u_bank_ram.u_macro  (.A_MEN(mem_select[11]), .B_MEN(mem_select[12]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[5].u_bank_ram.u_macro  (.A_MEN(mem_select[13]), .B_MEN(mem_select[14]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[6].u_bank_ram.u_macro  (.A_MEN(mem_select[15]), .B_MEN(mem_select[16]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.g_bank[7].u_bank_ram.u_macro  (.A_MEN(mem_select[17]), .B_MEN(mem_select[18]));
endmodule
