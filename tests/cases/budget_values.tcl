# Budget file for budget_values.sdc, written by hand with one line broken

set port_budgets {
  write_bus   {max 700 min 40}
  read_return {max 620}
}
