# Detailed routing takes about half of the flow's time, so it runs on 14
# threads where the other stages run on 8.
set_thread_count 14
