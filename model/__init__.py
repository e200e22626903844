# Reference model of the peak engine
