Runs
====

Each row is a run that decided something, newest last. Slack is in ns at the
slow corner for setup and the fast corner for hold; overflow is global-route
overflow after repair; area is standard cells without macros.

=======================  ==================  =========  ========  ========  ========  =====  =================
run                      stage reached       WNS        TNS       hold      overflow  DRC    area (um2)
=======================  ==================  =========  ========  ========  ========  =====  =================
``trial-paths``          synthesis           n/a        n/a       n/a       n/a       n/a    226,659 (1 path)
``pg-place-1``           placement           -0.158     -0.984    n/a       n/a       n/a    410,668 (2 paths)
``pg-place``             placement           +0.611     0.000     n/a       n/a       n/a    263,231
``top-place-1``          placement           -0.441     -2.02     n/a       n/a       n/a    212,884
``pg-signoff-1``         sign-off (FAIL)     +0.366     0.000     +0.077    0         0      275,611
``top-route-1``          routing             +0.529     0.000     +0.059    0         1      224,913
``top-route-2``          routing             +0.458     0.000     -0.062    0         0      228,455
``flat-timing-1``        flat timing         +0.276     0.000     -0.029    n/a       n/a    n/a
``top-route-3``          routing             +0.557     0.000     +0.053    0         0      228,455
``pg-signoff-3``         sign-off (PASS)     +0.366     0.000     +0.077    0         0      277,356
``top-signoff-1``        sign-off (FAIL)     +0.512     0.000     +0.038    0         0      228,455
``top-signoff-2``        sign-off (PASS)     +0.512     0.000     +0.038    0         0      228,455
``flat-timing-2``        flat timing         +0.297     0.000     +0.001    n/a       n/a    n/a
``flat-timing-3``        flat timing         +0.367     0.000     +0.007    n/a       n/a    n/a
``pg-floorplan-4``       routing             +0.582     0.000     +0.057    0         0      274,263
``top-cts-4``            clock tree (FAIL)   n/a        n/a       n/a       GRT-0116  n/a    n/a
``top-route-4``          routing             +0.504     0.000     +0.064    0         61     226,040
``top-route-5``          routing             +0.471     0.000     +0.066    0         0      225,421
``pg-signoff-4``         sign-off (FAIL)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-3``        sign-off (FAIL)     +0.426     0.000     +0.065    0         0      225,421
``flat-timing-4``        flat timing         +0.426     0.000     +0.064    n/a       n/a    n/a
``pg-signoff-5``         sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-4``        sign-off (PASS)     +0.426     0.000     +0.065    0         0      225,421
``checks-4``             own checks (PASS)   n/a        n/a       n/a       n/a       n/a    n/a
``pg-signoff-6``         sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-5``        sign-off (FAIL)     +0.092     0.000     +0.046    0         0      223,440
``top-route-6``          routing             +0.375     0.000     +0.041    0         0      225,125
``top-signoff-6``        sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-6``             own checks (PASS)   +0.195     0.000     +0.064    n/a       n/a    n/a
``pg-signoff-7``         sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-7``        sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-7``             own checks (PASS)   +0.195     0.000     +0.064    n/a       n/a    n/a
``pg-release-1``         release (PASS)      +0.492     0.000     +0.054    0         0      274,263
``top-release-1``        release (PASS)      +0.271     0.000     +0.044    0         0      225,125
``antenna-strict-1``     strict antenna      n/a        n/a       n/a       n/a       0      n/a
``pg-signoff-8``         sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-8``        sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-8``             own checks (FAIL)   +0.195     0.000     +0.064    n/a       n/a    n/a
``antenna-strict-2``     strict antenna      n/a        n/a       n/a       n/a       0      n/a
``pg-signoff-9``         sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-9``        sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-9``             own checks (PASS)   +0.195     0.000     +0.064    n/a       n/a    n/a
``antenna-strict-3``     strict antenna      n/a        n/a       n/a       n/a       0      n/a
``ci-3``                 CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``dual-trial``           synthesis           n/a        n/a       n/a       n/a       n/a    412,471 (each)
``dual-pg-route-1``      routing             -0.407     -1.168    +0.061    0         0      n/a
``dual-pg-signoff-1``    sign-off (stopped)  -0.571     -2.174    n/a       0         n/a    n/a
``dual-top-route-1``     routing             +0.513     0.000     +0.058    0         2      n/a
``dual-pg-route-2``      routing             -0.066     -0.089    +0.049    0         0      n/a
``dual-pg-eco-1``        routed ECO          +0.104     0.000     +0.049    0         0      n/a
``dual-pg-route-3``      routed ECO          +0.104     0.000     +0.049    0         0      493,252
``dual-top-route-2``     routing             +0.458     0.000     +0.037    0         0      237,712
``dual-pg-signoff-2``    sign-off (FAIL)     +0.009     0.000     +0.058    0         0      493,252
``dual-top-signoff-1``   sign-off (stopped)  n/a        n/a       n/a       0         n/a    237,712
``dual-checks-1``        own checks (FAIL)   -0.067     -0.294    n/a       n/a       n/a    n/a
``dual-pg-route-4``      routed ECO          +0.104     0.000     +0.049    0         0      493,270
``dual-top-route-3``     routing             +0.295     0.000     +0.049    0         0      239,782
``dual-pg-signoff-3``    sign-off (PASS)     +0.009     0.000     +0.058    0         0      493,270
``dual-top-signoff-2``   sign-off (PASS)     +0.169     0.000     +0.044    0         0      239,782
``dual-flat-2``          flat timing (FAIL)  n/a        n/a       n/a       n/a       n/a    n/a
``dual-flat-3``          flat timing         +0.010     0.000     +0.072    n/a       n/a    n/a
``dual-checks-2``        own checks (FAIL)   +0.010     0.000     +0.072    n/a       n/a    n/a
``dual-antenna-1``       strict antenna      n/a        n/a       n/a       n/a       0      n/a
``pg-signoff-10``        sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-10``       sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-10``            own checks (PASS)   +0.195     0.000     +0.064    n/a       0      n/a
``ci-4``                 CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-signoff-4``    sign-off (PASS)     +0.009     0.000     +0.058    0         0      493,270
``dual-top-signoff-3``   sign-off (PASS)     +0.169     0.000     +0.044    0         0      239,782
``dual-checks-3``        own checks (FAIL)   +0.010     0.000     +0.072    n/a       0      n/a
``dual-pg-route-5``      routed ECO          -0.138     -0.257    +0.095    0         0      n/a
``dual-pg-route-6``      routed ECO          +0.407     0.000     +0.085    0         0      489,095
``dual-pg-signoff-6``    sign-off (PASS)     +0.311     0.000     +0.054    0         0      489,095
``dual-top-rows-55``     global route        +0.707     0.000     +0.054    0         n/a    243,126
``dual-top-rows-52``     routing             +0.127     0.000     +0.067    0         0      240,292
``dual-top-rows-50``     routing             -0.076     -0.076    +0.039    0         0      245,886
``dual-top-rows-49``     global route        +0.491     0.000     +0.050    0         n/a    243,108
``dual-top-route-4``     routed ECO          +0.211     0.000     +0.083    0         1      241,899
``dual-top-route-5``     routed ECO          +0.211     0.000     +0.083    0         1      241,899
``dual-top-route-6``     routed ECO          +0.314     0.000     +0.057    0         0      239,374
``dual-top-route-7``     routed ECO          -0.085     -0.119    +0.059    0         0      241,498
``dual-top-route-8``     routed ECO          -0.077     -0.131    +0.059    0         0      n/a
``dual-top-route-9``     routed ECO          +0.314     0.000     +0.057    0         0      239,374
``dual-top-signoff-4``   sign-off (PASS)     +0.252     0.000     +0.056    0         0      239,374
``dual-flat-4``          flat timing         +0.252     0.000     +0.093    n/a       n/a    n/a
``dual-checks-4``        own checks (FAIL)   +0.252     0.000     +0.093    n/a       n/a    n/a
``pg-signoff-11``        sign-off (PASS)     +0.492     0.000     +0.054    0         0      274,263
``top-signoff-11``       sign-off (PASS)     +0.271     0.000     +0.044    0         0      225,125
``checks-11``            own checks (PASS)   +0.195     0.000     +0.064    n/a       0      n/a
``dual-pg-signoff-7``    sign-off (PASS)     +0.311     0.000     +0.054    0         0      489,095
``dual-top-signoff-5``   sign-off (PASS)     +0.252     0.000     +0.056    0         0      239,374
``dual-checks-5``        own checks (FAIL)   +0.252     0.000     +0.093    n/a       0      n/a
``ci-5``                 CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-release-1``    release (PASS)      +0.311     0.000     +0.054    0         0      489,095
``dual-top-release-1``   release (PASS)      +0.252     0.000     +0.056    0         0      239,374
``dual-pg-mutants-2``    mutants, seed 2     n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-mutants-2``   mutants (FAIL)      n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-mutants-3``   mutants (FAIL)      n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-cases-1``      bench, mutants      n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-cases-1``     bench, mutants      n/a        n/a       n/a       n/a       n/a    n/a
``ci-6``                 CI (FAIL)           n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-cases-2``      bench, mutants      n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-cases-2``     bench, mutants      n/a        n/a       n/a       n/a       n/a    n/a
``ci-7``                 CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-mutants-4``   mutants (FAIL)      n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-mutants-3``    mutants, seed 2     n/a        n/a       n/a       n/a       n/a    n/a
``dual-top-mutants-5``   mutants             n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-mutants-4``    mutants             n/a        n/a       n/a       n/a       n/a    n/a
``dual-mutant-proofs``   mutant proofs       n/a        n/a       n/a       n/a       n/a    n/a
``dual-pg-equiv-1``      equivalence (open)  n/a        n/a       n/a       n/a       n/a    n/a
``north-trial``          synthesis           n/a        n/a       n/a       n/a       n/a    401,873; 220,903
``north-pg-place-1``     placement           -0.067     -0.092    n/a       n/a       n/a    n/a
``north-pg-route-1``     routing, ECO        -0.018     -0.019    +0.036    0         0      n/a
``north-pg-route-2``     routing, ECO        +0.022     0.000     +0.041    0         0      n/a
``north-pg-route-3``     routing, ECO        +0.201     0.000     +0.067    0         0      490,757
``north-pg-signoff-1``   sign-off (FAIL)     n/a        n/a       n/a       0         0      n/a
``north-pg-signoff-2``   sign-off (PASS)     +0.115     0.000     +0.076    0         0      490,760
``north-top-route-1``    routing, ECO        +0.496     0.000     +0.132    0         0      266,910
``north-top-signoff-1``  sign-off (FAIL)     +0.421     0.000     +0.127    0         0      266,910
``north-pg-route-4``     routing, ECO        +0.215     0.000     +0.067    0         0      495,685
``north-top-route-2``    routing, ECO        +0.256     0.000     +0.109    0         0      n/a
``north-pg-route-5``     routing, ECO        +0.182     0.000     +0.037    0         0      499,454
``north-top-route-3``    routing, ECO        +0.268     0.000     +0.139    0         0      266,080
``north-top-route-4``    routing, ECO        +0.468     0.000     +0.113    0         0      267,958
``north-pg-signoff-3``   sign-off (PASS)     +0.058     0.000     +0.059    0         0      499,450
``north-top-signoff-2``  sign-off (PASS)     +0.397     0.000     +0.066    0         0      267,960
``north-checks-1``       own checks (FAIL)   +0.058     0.000     -0.005    n/a       0      n/a
``north-top-route-5``    routing, ECO        +0.398     0.000     +0.109    0         0      269,897
``north-top-signoff-3``  sign-off (PASS)     +0.360     0.000     +0.105    0         0      269,900
``north-checks-2``       own checks (PASS)   +0.058     0.000     +0.053    n/a       0      n/a
``release-gds-1``        GDS of 1.0 and 1.1  n/a        n/a       n/a       n/a       n/a    n/a
``ci-8``                 CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``north-pg-signoff-4``   sign-off (PASS)     +0.058     0.000     +0.059    0         0      499,450
``north-top-signoff-4``  sign-off (PASS)     +0.360     0.000     +0.105    0         0      269,900
``north-checks-3``       own checks (PASS)   +0.058     0.000     +0.053    n/a       0      n/a
``north-pg-route-6``     routing, ECO        +0.209     0.000     +0.056    0         0      500,400
``north-pg-slack-1``     slack (PASS)        +0.248     0.000     +0.039    n/a       n/a    500,400
``north-pg-route-7``     routing, ECO        +0.105     0.000     +0.066    0         0      499,058
``north-pg-slack-2``     slack (PASS)        +0.232     0.000     +0.068    n/a       n/a    499,058
``north-pg-mutants-2``   mutants, seed 2     n/a        n/a       n/a       n/a       n/a    n/a
``north-top-mutants-2``  mutants (FAIL)      n/a        n/a       n/a       n/a       n/a    n/a
``north-mutant-proofs``  mutant proofs       n/a        n/a       n/a       n/a       n/a    n/a
``north-top-cases-1``    bench               n/a        n/a       n/a       n/a       n/a    n/a
``north-pg-cases-1``     bench               n/a        n/a       n/a       n/a       n/a    n/a
``north-pg-mutants-3``   mutants, seed 2     n/a        n/a       n/a       n/a       n/a    n/a
``north-top-mutants-3``  mutants (FAIL)      n/a        n/a       n/a       n/a       n/a    n/a
``north-pg-signoff-5``   sign-off (PASS)     +0.232     0.000     +0.068    0         0      499,058
``north-top-route-6``    routing, ECO        +0.649     0.000     +0.144    0         0      270,184
``north-top-signoff-5``  sign-off (PASS)     +0.591     0.000     +0.120    0         0      270,180
``north-checks-4``       own checks (PASS)   +0.230     0.000     +0.014    n/a       0      n/a
``north-pg-signoff-6``   sign-off (PASS)     +0.232     0.000     +0.068    0         0      499,058
``north-top-signoff-6``  sign-off (PASS)     +0.591     0.000     +0.120    0         0      270,180
``north-checks-5``       own checks (cut)    n/a        n/a       n/a       n/a       n/a    n/a
``release-gds-2``        GDS of 1.0 and 1.1  n/a        n/a       n/a       n/a       n/a    n/a
``ci-9``                 CI (PASS, 1,233 s)  n/a        n/a       n/a       n/a       n/a    n/a
``ci-10``                CI (PASS)           n/a        n/a       n/a       n/a       n/a    n/a
``release-gds-3``        GDS of 1.0 and 1.1  n/a        n/a       n/a       n/a       n/a    n/a
``north-pg-signoff-7``   sign-off (PASS)     +0.232     0.000     +0.068    0         0      499,058
``north-top-signoff-7``  sign-off (PASS)     +0.591     0.000     +0.120    0         0      270,180
``north-checks-6``       own checks (PASS)   +0.230     0.000     +0.014    n/a       0      n/a
``north-pg-release-1``   release (PASS)      +0.232     0.000     +0.068    0         0      499,058
``north-top-release-1``  release (PASS)      +0.591     0.000     +0.120    0         0      270,180
``north-handoff-1``      hand-off            n/a        n/a       n/a       n/a       n/a    n/a
``ci-11``                CI (PASS, 615 s)    n/a        n/a       n/a       n/a       n/a    n/a
``eco-stage-1``          ECO (stopped)       n/a        n/a       n/a       n/a       n/a    n/a
``eco-stage-2``          ECO                 +0.514     0.000     +0.144    n/a       0      n/a
``eco-stage-3``          ECO                 +0.507     0.000     +0.144    n/a       0      n/a
``eco-stage-4``          ECO                 +0.490     0.000     +0.144    n/a       0      n/a
``eco-stage-5``          ECO                 +0.503     0.000     +0.144    n/a       0      n/a
``eco-top-dev-1``        sign-off (FAIL)     +0.424     0.000     +0.121    0         0      270,444
``eco-top-dev-2``        sign-off (FAIL)     +0.424     0.000     +0.121    0         0      270,444
``eco-stage-6``          ECO                 +0.649     0.000     +0.144    n/a       0      n/a
``eco-stage-7``          ECO                 +0.649     0.000     +0.144    n/a       0      n/a
``eco-top-signoff-1``    sign-off (PASS)     +0.591     0.000     +0.121    0         0      270,451
``eco-checks-1``         own checks (PASS)   +0.230     0.000     +0.015    n/a       0      n/a
``release-gds-4``        GDS (tops differ)   n/a        n/a       n/a       n/a       n/a    n/a
``release-gds-5``        GDS (equal)         n/a        n/a       n/a       n/a       n/a    n/a
``eco-pg-signoff-1``     sign-off (PASS)     +0.232     0.000     +0.068    0         0      499,058
``eco-top-signoff-2``    sign-off (PASS)     +0.591     0.000     +0.121    0         0      270,451
``eco-checks-2``         own checks (PASS)   +0.230     0.000     +0.015    n/a       0      n/a
``eco-pg-release-1``     release (PASS)      +0.232     0.000     +0.068    0         0      499,058
``eco-top-release-1``    release (PASS)      +0.591     0.000     +0.121    0         0      270,451
``eco-handoff-1``        hand-off            n/a        n/a       n/a       n/a       n/a    n/a
``make-default-1``       GDS (equal)         n/a        n/a       n/a       n/a       n/a    n/a
``ci-12``                CI (PASS, 790 s)    n/a        n/a       n/a       n/a       n/a    n/a
``power-u-pg0-1`` to 3   power, 1.3 copies   n/a        n/a       n/a       n/a       n/a    n/a
``power-top-u-pg3-1``    power, 1.3 top      n/a        n/a       n/a       n/a       n/a    n/a
``lp-pg-route-1``        routing, ECO        +0.147     0.000     +0.053    0         0      n/a
``lp-pg-signoff-1``      sign-off (record)   +0.249     0.000     +0.109    0         0      483,680
``lp-top-route-1``       routing (FAIL)      n/a        n/a       n/a       n/a       472    n/a
``lp-top-route-2``       routing (FAIL)      n/a        n/a       n/a       n/a       480    n/a
``lp-top-route-3``       routing, ECO        +0.509     0.000     +0.098    0         3      n/a
``lp-top-route-4``       routing, ECO        +0.241     0.000     +0.108    0         0      266,681
``lp-checks-1``          own checks (FAIL)   n/a        n/a       n/a       n/a       n/a    n/a
``lp-scan-mix-1`` to 3   scan shift          n/a        n/a       n/a       n/a       n/a    n/a
``lp-top-route-5``       routing, ECO        +0.381     0.000     +0.102    0         0      266,688
``lp-pg-route-2``        routing, ECO        +0.187     0.000     +0.062    0         0      487,168
``lp-pg-signoff-4``      sign-off (PASS)     +0.250     0.000     +0.106    0         0      487,170
``lp-power-u-pg0-1`` +2  power, 1.4 copies   n/a        n/a       n/a       n/a       n/a    n/a
``lp-top-route-6``       routing, ECO        +0.655     0.000     +0.095    0         0      n/a
``lp-top-route-7``       routing, ECO        +0.367     0.000     +0.104    0         0      265,623
``lp-top-route-8``       routing, ECO        +0.287     0.000     +0.093    0         0      264,077
``lp-top-route-9``       routing (FAIL)      +0.603     0.000     +0.094    0         9      268,825
``lp-top-route-10``      routing (FAIL)      +0.603     0.000     +0.094    0         9      268,825
``lp-top-route-11``      routing, ECO        +0.287     0.000     +0.093    0         0      264,077
``lp-top-signoff-1``     sign-off (PASS)     +0.199     0.000     +0.090    0         0      264,080
``lp-checks-2``          own checks (FAIL)   n/a        n/a       -0.022    n/a       n/a    n/a
``lp-top-route-12``      routing, ECO        +0.287     0.000     +0.093    0         0      264,600
``lp-top-signoff-2``     sign-off (PASS)     +0.199     0.000     +0.090    0         0      264,600
``lp-checks-3``          own checks (FAIL)   +0.199     0.000     -0.038    n/a       n/a    n/a
``lp-top-route-13``      routing, ECO        +0.287     0.000     +0.093    0         0      n/a
``lp-top-signoff-3``     sign-off (PASS)     +0.200     0.000     +0.090    0         0      265,150
``lp-checks-4``          own checks, 1 FAIL  +0.199     0.000     +0.009    n/a       0      n/a
``lp-rel-gds-1``         GDS (equal)         n/a        n/a       n/a       n/a       n/a    n/a
``ci-13``                CI (FAIL, 751 s)    n/a        n/a       n/a       n/a       n/a    n/a
``ci-14``                CI (PASS, 756 s)    n/a        n/a       n/a       n/a       n/a    n/a
``ci-15``                CI (PASS, 784 s)    n/a        n/a       n/a       n/a       n/a    n/a
``lp-pg-signoff-5``      sign-off (PASS)     +0.250     0.000     +0.106    0         0      487,168
``lp-top-signoff-4``     sign-off (PASS)     +0.199     0.000     +0.090    0         0      265,151
``lp-checks-5``          own checks, 1 FAIL  +0.199     0.000     +0.009    n/a       0      n/a
``ci-16``                CI (PASS, 672 s)    n/a        n/a       n/a       n/a       n/a    n/a
=======================  ==================  =========  ========  ========  ========  =====  =================

The records are ``trial_synthesis_paths.rst``, ``pathgroup_place_sram_read.rst``,
``londrina_outline.rst``, ``pathgroup_signoff.rst``, ``reset_random_start.rst``,
``partition_hop_hold.rst``, ``londrina_signoff.rst``, ``floorplan_checks.rst``,
``upsampler_mutants.rst``, ``clock_spine.rst``, ``outline_signoff.rst``,
``release_rebuild.rst``, ``release_1_0.rst``, ``antenna_strict.rst``,
``dual_first_pass.rst``, ``dual_closure.rst``, ``release_1_1.rst``,
``mutants_seed2.rst``, ``north_first_pass.rst``, ``north_partition_margin.rst``,
``mutants_north_seed2.rst``, ``release_1_2.rst`` and ``eco_clear.rst``; the ``dual-`` runs are
those of the dual-path derivative, in ``build/dual``, and the ``north-`` runs
those of the north derivative, in ``build/north`` (area: the partition's
cells, then the top's, both after repair; the trial's are synthesized). Run
``release-gds-1`` built releases 1.0 and 1.1 to GDS from a clean clone of
commit ``83bd67a``, and every GDS equals its hand-off's (record
``north_first_pass.rst``). Run ``ci-8`` is ``HOME= bash .ci/run`` in a clean
clone of commit ``bbaaf44``, the first with the north build's CI: PASS in
1,191 s, beside the strict antenna check of the north top. Runs
``north-pg-signoff-4``, ``north-top-signoff-4`` and ``north-checks-3`` are
``make PATHS=2 FLOORPLAN=north signoff`` of commit ``7fcb4e3`` from a clean
clone. Runs ``north-pg-route-6`` and ``north-pg-route-7`` are the partition's
attempts on its setup margin, in a separate work tree, and
``north-pg-slack-1`` and ``north-pg-slack-2`` the sign-off's slack and
electrical checks on their layouts (record ``north_partition_margin.rst``).
The ``north-`` mutant runs read only the sources, in a separate work tree, and
``north-mutant-proofs`` is ``tests/mutants/prove.sh`` on the current resampler
(record ``mutants_north_seed2.rst``). Runs ``north-pg-signoff-5``,
``north-top-route-6``, ``north-top-signoff-5`` and ``north-checks-4`` are the
release layouts in the working tree (``north-checks-4`` without the strict
antenna check of the top). Runs ``north-pg-signoff-6`` and
``north-top-signoff-6`` are ``make signoff`` of commit ``8084fef`` from a
clean clone, whose own checks (``north-checks-5``) were cut off when the
machine was shut down, and ``release-gds-2`` the rebuild of releases 1.0 and
1.1 from a clone of that commit. Run ``ci-9`` is CI alone on the machine at
commit ``f5b5d2c``, over its 20 minutes, and ``ci-10`` and ``ci-11`` the
same at commit ``bc692eb``, which checks the three builds side by side.
Runs ``north-pg-signoff-7``, ``north-top-signoff-7`` and ``north-checks-6``
are ``make signoff`` of commit ``bc692eb`` from a clean clone, followed by
``north-pg-release-1``, ``north-top-release-1`` and ``north-handoff-1`` in
the same clone, and ``release-gds-3`` rebuilt releases 1.0 and 1.1 from a
second clone of it (record ``release_1_2.rst``). The
``dual-top-rows-`` runs tried input regions of 55 to 49 rows against the
first pass's partition, in separate work trees, and their area is the top's
cells on global routes. Runs ``pg-signoff-10``, ``top-signoff-10`` and
``checks-10`` are ``make signoff`` of release 1.0's default build from a clean
clone of commit ``a8bbb24``, and ``dual-pg-signoff-4``,
``dual-top-signoff-3`` and ``dual-checks-3`` ``make PATHS=2 signoff`` of
commit ``e5c1190`` from a clean clone. Runs ``pg-signoff-11``,
``top-signoff-11`` and ``checks-11`` are ``make signoff`` of commit ``0ea7137``
from a clean clone, and ``dual-pg-signoff-7``, ``dual-top-signoff-5`` and
``dual-checks-5`` ``make PATHS=2 signoff`` of commit ``515ae49``, release 1.1
(record ``release_1_1.rst``). In the DRC column of a checks row stand the
strict antenna check's markers. Run ``checks-4``
is ``make -k`` of the project's own checks (routed floorplan checks, scan
shift, four-state reset, flat timing and the DAC check) on the layouts of
``pg-signoff-4`` and ``top-signoff-3``, and runs ``checks-6`` and
``checks-7`` the same on the layouts of ``top-signoff-6`` and of the release
build (``pg-signoff-7``, ``top-signoff-7``). Run ``checks-8``
failed only in the strict antenna check, which could not write its report,
and ``antenna-strict-2`` is that check again after the fix. In the column
DRC, runs ``antenna-strict-1`` and ``antenna-strict-2`` give the markers of the strict antenna check. Excerpts of the reports are in
``excerpts/``. The mutant runs from ``dual-top-mutants-4`` on read only the
sources, in a separate work tree, and ``dual-mutant-proofs`` and
``dual-pg-equiv-1`` are the equivalence runs of the survivors in record
``mutants_seed2.rst``. ``signoff.csv`` holds the figures that the
sign-off's record check compares.

The ``eco-`` runs are those of release 1.3's ECO in the working tree, in
``build/north_eco``, on release 1.2's database rebuilt from commit
``bc692eb``. The ``eco-stage-`` runs are the ECO stage alone, with the
flow's extracted slack and the router's violations; each overwrote the last
(record ``eco_clear.rst``). Run ``eco-top-dev-1`` was the sign-off's layout
and logic checks alone, which failed only on the frozen check's removed
cells and added sinks before they were listed, and ``eco-top-dev-2`` a whole
sign-off that failed only on the record check, before the first record of
the level. Run ``eco-top-signoff-1`` is the whole sign-off with ``--record``
on the layout of ``eco-stage-7``, and ``eco-checks-1`` the project's own
checks on it, the strict antenna check included.
Runs ``eco-pg-signoff-1``, ``eco-top-signoff-2`` and ``eco-checks-2`` are
``make signoff`` of commit ``e0b9cc9``, release 1.3, from a clean clone,
followed by ``eco-pg-release-1``, ``eco-top-release-1`` and
``eco-handoff-1`` in the same clone; ``release-gds-4`` and ``release-gds-5``
rebuilt releases 1.0, 1.1 and 1.2 to GDS from a second clone of it, the
first with each release's top in the same make as its partition, and
``make-default-1`` is a bare ``make`` and ``ci-12`` CI in clean clones of
commit ``203f7a9`` (record ``release_1_3.rst``).

The ``lp-`` runs are those of release 1.4 in the working tree, in
``build/lp`` (record ``release_1_4.rst``), and the ``power-`` runs the
sign-off's power check alone on release 1.3's layouts, one for each
partition copy and one of the top counted with ``u_pg3``'s figure (record
``power_breakdown.rst``). Runs ``lp-pg-signoff-2`` and ``lp-pg-signoff-3``
were stopped, the first to run again with ``--record`` and the second for
the scan fix, after 27 checks had passed and its power check had read
26.91 mW. Each ``lp-top-route-`` run overwrote the last, and the figures are
the flow's extracted slack after its ECO stage. ``lp-scan-mix-1`` to ``lp-scan-mix-3``
are the scan shift with release 1.4's top and release 1.2's partition,
release 1.3's top and release 1.4's partition, and release 1.3 alone. Run
``lp-rel-gds-1`` rebuilt releases 1.0 to 1.3 to GDS in clean clones of commit
``d5de030``.
Runs ``ci-13``, ``ci-14`` and ``ci-15`` are ``HOME= bash .ci/run`` in clean
clones of commits ``b20eeee``, ``f797246`` and ``ec2417b``. The first failed
only in the top's placed utilization, 45.8 % against the band of release
1.0's growth, the first two ran beside other work, and ``ci-15`` ran alone
(record ``release_1_4.rst``).
Runs ``lp-pg-signoff-5``, ``lp-top-signoff-4`` and ``lp-checks-5`` are
``make signoff`` of commit ``60888a9``, release 1.4, from a clean clone, in
4,062 s; the one failing own check is the top's floorplan check on the
register of ``londrina_lp_lane_band`` (record ``release_1_4.rst``). Run ``ci-16``
is ``HOME= bash .ci/run`` in a clean clone of the same commit, alone.
