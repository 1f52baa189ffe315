# limits below any pointer bit, so every bus must fail
set delay_limit 0.05
set spread_limit 0.001
