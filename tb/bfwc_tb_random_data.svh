  // RANDOM DATA
  // Four model cases, each with its own variance table and LOADING, under gaps and stalls on both streams
  task automatic test_random_data();
    string names [$];
    names = '{"random_data_1", "random_data_2", "random_data_3", "random_data_4"};
    u_csi.set_pattern(seed, 35, 6, 5, 400);
    u_weights.set_pattern(seed, 30, 1, 100, 2000);
    foreach (names[i])
      queue_case(names[i]);
    drain();
    check_idle_status("after the random data cases");
  endtask
