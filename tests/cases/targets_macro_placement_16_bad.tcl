# Deliberate test bug for the targets check of the 16-bank derivative: banks 0 and 1 trade places
# in this macro placement, so it no longer matches the routed layout and the check must fail.
place_macro -macro_name {u_engine.u_banks.g_bank[0].u_bank.u_sram.u_macro} -location {40.716 125.664} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[10].u_bank.u_sram.u_macro} -location {101.142 1.104} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[11].u_bank.u_sram.u_macro} -location {127.872 1.104} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[12].u_bank.u_sram.u_macro} -location {57.564 1.104} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[13].u_bank.u_sram.u_macro} -location {84.294 1.104} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[14].u_bank.u_sram.u_macro} -location {13.986 1.104} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[15].u_bank.u_sram.u_macro} -location {40.716 1.104} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[1].u_bank.u_sram.u_macro} -location {13.986 125.664} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[2].u_bank.u_sram.u_macro} -location {57.564 125.664} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[3].u_bank.u_sram.u_macro} -location {84.294 125.664} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[4].u_bank.u_sram.u_macro} -location {101.142 125.664} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[5].u_bank.u_sram.u_macro} -location {127.872 125.664} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[6].u_bank.u_sram.u_macro} -location {144.720 125.664} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[7].u_bank.u_sram.u_macro} -location {171.450 125.664} -orientation R0
place_macro -macro_name {u_engine.u_banks.g_bank[8].u_bank.u_sram.u_macro} -location {144.720 1.104} -orientation MY
place_macro -macro_name {u_engine.u_banks.g_bank[9].u_bank.u_sram.u_macro} -location {171.450 1.104} -orientation R0
place_macro -macro_name {u_engine.u_copy.u_dirty.u_sram.u_macro} -location {150.660 67.584} -orientation MY
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[0].u_sram.u_macro} -location {43.308 70.368} -orientation MY
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[1].u_sram.u_macro} -location {61.668 70.368} -orientation R0
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[2].u_sram.u_macro} -location {70.146 70.368} -orientation MY
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[3].u_sram.u_macro} -location {88.506 70.368} -orientation R0
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[4].u_sram.u_macro} -location {96.984 70.368} -orientation MY
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[5].u_sram.u_macro} -location {115.344 70.368} -orientation R0
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[6].u_sram.u_macro} -location {123.822 70.368} -orientation MY
place_macro -macro_name {u_engine.u_copy.u_staging.g_sram[7].u_sram.u_macro} -location {142.182 70.368} -orientation R0
